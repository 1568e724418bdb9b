Wrong patch
===========

The one-gate rehearsal's patch as the stage made it on release 1.3 (commit 7381304), with its AOI21 gate
turned into an OAI21 on the same pins. ``make eco-cases ECO_CHANGE=tests/cases/eco/one_gate`` proves it
against the one-gate change's synthesis as the stage proves its own patches (``eco_patch.py --check``),
and the proof must find compare points apart; the stage's own patch for the change must pass the same
proof. The patch names nets of release 1.3's routed netlist.
