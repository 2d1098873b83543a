# The period is about 5% under what gcd reaches at SS, so that repair on routed wires has work.
current_design gcd

create_clock -name core_clock -period 470 [get_ports clk]

set_input_delay 94 -clock core_clock [all_inputs -no_clocks]
set_output_delay 94 -clock core_clock [all_outputs]
