# model: pipeline
# expect: channel queue overflow
# stage 1 admits without looking at the room in the write FIFO and the channel queues
s/^  room_ok := room();$/  room_ok := true;/
# reads of line 0 only, so that the search reaches a full queue within the time limit
s/^ruleset arrive0: 0..2\*LINES; arrive1: 0..2\*LINES do$/ruleset arrive0: 0..1; arrive1: 0..1 do/
