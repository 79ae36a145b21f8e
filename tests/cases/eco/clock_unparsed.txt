corner sinks min_ps max_ps skew_ps late_max_ps earliest latest
slow 28077 223.3 257.8 34.5 279.6 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
typical 28077 170.1 ps 200.9 30.8 217.1 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
fast 28077 141.4 170.7 29.3 183.9 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
