# file: ring_slave.sv
# run: +test=ring_reset
# expect: cut_read
# after a one-cycle ring reset the node is not kept busy while the cut access's acknowledge
# is still in the synchronizer, so the next read takes the cut read's response
s/^  assign busy = request_q || release_q || response_valid_q || acknowledge || drain_q != 2'd0;$/  assign busy = request_q || release_q || response_valid_q || acknowledge;/
