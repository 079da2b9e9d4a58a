# written by make_case.py; do not edit
create_clock -name clk -period 1000 [get_ports clk]
