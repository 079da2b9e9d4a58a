# Layout constraints of the E-stepping base: the functional constraints, and slack kept for the
# first metal revision. That revision puts a spare mux in front of each lane's rate adder and
# a spare NOR2 and inverter in front of the fit's Cb weight bit 3, and the spare cells stand up
# to a cluster pitch from these paths, so the base's optimizer holds the paths into those
# registers to 910 ps, 60 ps inside the 970 ps that the period less the setup uncertainty
# leaves. Sign-off times the base and the revision with the functional constraints alone.
source [file join [file dirname [info script]] .. func.sdc]

set_max_delay 910 -to [get_pins {g_lane[*].u_lane.rate[*]$_DFFE_PP_/D}]
set_max_delay 910 -to [get_pins {u_fit.w_cb[3]$_DFFE_PP_/D}]
