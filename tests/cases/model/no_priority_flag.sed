# model: pipeline
# expect: port 1 loses at most one collision in a row
# port 0 always wins a same-line pair
s/^    if port1_lost then pair_held\[0\] := true; else pair_held\[1\] := true; end;$/    pair_held[1] := true;/
