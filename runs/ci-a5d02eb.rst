CI check at a5d02eb
===================

``bash .ci/run`` on a clean clone of a5d02eb, the release commit, with an
empty, writable HOME. It ran beside the release run's tile flow (5 threads)
and a 2-thread router-checker session. The commit adds ``make release``
(``scripts/release.sh``) to the flow content of e9e2617; no flow, constraint
or RTL file differs from e9e2617.

======================  ========  =======
step                    result    seconds
======================  ========  =======
top-function            passed    966
tile-function           passed    200
tile-place              passed    160
tile-early              passed    58
tile-floorplan-check    passed    24
tile-views              passed    41
top-synth               passed    21
top-early               passed    59
======================  ========  =======

``ci: 8 passed, 0 failed`` in 19 min 27 s (11:47:39 to 12:07:06 UTC). The
function lane took 1,166 s and the layout lane 363 s.

The same check on a clean clone of 08b2efa, which adds to a5d02eb the fixed
release script, documents and run records, passed 8 of 8 in 14 min 27 s
(16:26:11 to 16:40:38 UTC; function lane 867 s, layout lane 247 s), with
nothing else running.

At aeb8789 (the release script's summary line and a rewrapped document
line), a clean clone passed 8 of 8 in 14 min 56 s (16:46:28 to 17:01:24
UTC), with nothing else running.
