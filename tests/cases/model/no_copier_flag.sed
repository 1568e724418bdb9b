# model: pipeline
# expect: copier loses at most one cycle to requests on its line
# the copier never sets its flag, so it yields to every request on its issue line
/^        copier_first := true;$/d
