CI check at 145f63c
===================

``bash .ci/run`` on a clean clone of 145f63c, with an empty, writable HOME,
beside the tile's sign-off run of ``make-signoff-2`` (6 jobs). CI now runs
two lanes side by side at half of ``THREADS=8`` each: the function checks
(lock, design, bench, mutants and coverage at the top; lock, design and bench
at the tile) and the layout steps (the tile through placement, its early
sign-off, floorplan check and views, the top's synthesis and early sign-off).

======================  ========  =======
step                    result    seconds
======================  ========  =======
top-function            passed    946
tile-function           passed    184
tile-place              passed    177
tile-early              passed    61
tile-floorplan-check    passed    18
tile-views              passed    40
top-synth               passed    18
top-early               passed    54
======================  ========  =======

``ci: 8 passed, 0 failed`` in 18 min 50 s (``real 18m49.841s``). The function
lane (1,130 s) is the longer one; the layout lane took 368 s.
