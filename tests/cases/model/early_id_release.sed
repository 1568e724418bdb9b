# model: messages
# expect: completion for a free copy write identifier
# the copy write identifier is freed with the copy entry instead of at the completion
s/^    id_busy\[i\] := true;$/    id_busy[i] := false;/
