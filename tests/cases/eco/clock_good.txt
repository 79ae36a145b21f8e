corner sinks min_ps max_ps skew_ps late_max_ps earliest latest
slow 28077 223.1 259.2 36.1 281.1 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
typical 28077 170.0 201.8 31.8 218.0 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
fast 28077 141.3 171.4 30.1 184.6 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
