# model: messages
# expect: liveness property "migration ends" violated
# the memory side returns no completion for a faulted tracked write
s/^    if c.tracked then$/    if c.tracked \& !c.fault then/
