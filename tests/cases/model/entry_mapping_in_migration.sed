# model: pipeline
# expect: request mapped to the old location after its line was copied
# stage 2 maps every request by the region entry and ignores the decision of stage 1
s/^      if n.by_copier then$/      if false then/
