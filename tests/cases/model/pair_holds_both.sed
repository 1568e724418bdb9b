# model: pipeline
# expect: liveness property "port 0 admits" violated
# a same-line pair holds both ports
s/^    if port1_lost then pair_held\[0\] := true; else pair_held\[1\] := true; end;$/    pair_held[0] := true; pair_held[1] := true;/
