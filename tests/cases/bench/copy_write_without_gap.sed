# file: migration_copier.sv
# run: +test=workload
# expect: beat_rate
# the sender picks the next copy write in the cycle of the last beat's read, so its first beat
# leaves right after the last beat of the one before with copy_wr_ready high
s/^  assign sender_pick = !sender_busy && |send_pending;$/  assign sender_pick = (!sender_busy || (read_issue \&\& sender_beat == 2'd3)) \&\& |send_pending;/
