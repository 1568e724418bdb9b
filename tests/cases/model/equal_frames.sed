# model: messages
# expect: demand read returns stale data
# the new color keeps the old frame, so the swapped lines overwrite each other
s/^  NEW_FRAME: 1;$/  NEW_FRAME: 0;/
