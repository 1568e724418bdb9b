# model: pipeline
# expect: commands to one line reach the queue out of stage 1 order
# the copier allocates as soon as the migration starts, without waiting for earlier requests
s/^  elsif copier = DRAINING \& drained() then$/  elsif copier = DRAINING then/
