corner sinks min_ps max_ps skew_ps late_max_ps earliest latest
slow 28077 223.3 304.5 81.2 328.4 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
typical 28077 170.1 236.3 66.2 254.9 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
fast 28077 141.4 201.1 59.7 216.8 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
