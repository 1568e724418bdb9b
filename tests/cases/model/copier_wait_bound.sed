# model: pipeline
# expect: copier waits a bounded number of collisions
# finding: a stream of requests to the issue line holds the copier without bound
# bounds the copier's consecutive losses to a request admitted on its issue line
s/^  COPIER_WAIT_LIMIT: 0;$/  COPIER_WAIT_LIMIT: 3;/
