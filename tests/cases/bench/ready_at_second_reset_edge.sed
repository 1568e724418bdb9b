# file: request_ingress.sv
# run: +test=core_reset
# expect: reset_ready
# the ready output is the registered ready alone, so it is still high at the second edge of a
# core reset
s/^  assign request_ready = ready_q \&\& !core_reset;$/  assign request_ready = ready_q;/
