# file: migration_copier.sv
# run: +test=workload
# expect: beat_rate
# the sender reads a beat only while the output buffer is empty, so the beats of a copy write
# leave two in every four cycles with copy_wr_ready high
s/^  assign read_issue = sender_busy && (held\[1\] == 1'b0 || (held == 2'd2 && copy_wr_ready));$/  assign read_issue = sender_busy \&\& out_count == 2'd0;/
