# fails: constraint coverage
# command buses and copy write data left without their output budgets
/^set_output_delay .*\$command_out$/d
