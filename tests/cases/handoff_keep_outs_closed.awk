# hand-off read-back bad input: the top's LEF with M1 to M7 obstructed over the whole outline, keep-outs included
/^  SIZE / { width = $2; height = $4 }
/^  OBS$/ { obstructions = 1 }
{ print }
obstructions && /^ +LAYER M[1-7] ;$/ { printf "      RECT 0 0 %s %s ;\n", width, height }
