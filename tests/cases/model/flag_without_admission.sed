# model: pipeline
# expect: port 0 loses at most one collision in a row
# port 1 counts a collision as lost even in a cycle in which port 0 was held as well
s/^  elsif pair_held\[1\] \& admit\[0\] then$/  elsif pair_held[1] then/
