# Residual and decision streams on clk; each ready shares its stream's budget

# luma residual
set luma_in [get_ports {lu_valid lu_data* lu_tag*}]
set_input_delay {*}$clk_outside -max $luma_budget $luma_in
set_input_delay {*}$clk_outside -min 0 $luma_in
set_output_delay {*}$clk_outside -max $luma_budget [get_ports lu_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports lu_ready]

# chroma residual and descriptor
set chroma_in [get_ports {ch_valid ch_data* ch_desc*}]
set_input_delay {*}$clk_outside -max $chroma_budget $chroma_in
set_input_delay {*}$clk_outside -min 0 $chroma_in
set_output_delay {*}$clk_outside -max $chroma_budget [get_ports ch_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports ch_ready]

# decision
set decision_out [get_ports {dec_valid dec_data*}]
set_input_delay {*}$clk_outside -max $decision_budget [get_ports dec_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$clk_outside -max $decision_budget $decision_out
set_output_delay {*}$clk_outside -min 0 $decision_out
