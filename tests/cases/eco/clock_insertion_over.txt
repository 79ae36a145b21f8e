corner sinks min_ps max_ps skew_ps late_max_ps earliest latest
slow 28077 300.2 351.4 51.2 378.9 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
typical 28077 230.0 270.3 40.3 291.5 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
fast 28077 190.4 229.8 39.4 247.7 u_ctrl.count\[0\]$_DFFE_PP_/CLK u_ctrl.state\[1\]$_DFF_P_/CLK
