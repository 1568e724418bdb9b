# model: messages
# expect: deadlock
# after a core reset the copier keeps its issue pointer instead of resuming at the done pointer
s/^    issue := done;$/    issue := issue;/
