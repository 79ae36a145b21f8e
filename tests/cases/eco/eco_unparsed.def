VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 FS DO 600 BY 1 STEP 54 0 ;
TRACKS X 0 DO 740 STEP 54 LAYER M2 ;
COMPONENTS 46 ;
    - u_table fakeram7_256x32 + FIXED ( 20000 5000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 1080 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 9828 1080 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 1350 ) FS ;
    - FILLER_1_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 9774 1350 ) FS ;
    - u_ctrl.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_ctrl.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - u_ctrl.count\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - u_ctrl.count\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - u_ctrl.count\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 5616 1080 ) N ;
    - u_ctrl.count\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
    - u_ctrl.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - u_ctrl.ready$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
    - u_sync.meta$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 1350 ) FS ;
    - u_gate.latch ICGx1_ASAP7_75t_R + PLACED ( 4536 1350 ) FS ;
    - _101_ NAND2xp33_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
    - _102_ NAND2xp33_ASAP7_75t_R + PLACED ( 7884 1080 ) N ;
    - _103_ NOR2xp33_ASAP7_75t_R + PLACED ( 7992 1080 ) N ;
    - _104_ NOR2xp33_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - _105_ INVx1_ASAP7_75t_R + PLACED ( 8208 1080 ) N ;
    - _106_ INVx1_ASAP7_75t_R + PLACED ( 8262 1080 ) N ;
    - _107_ INVx2_ASAP7_75t_L + PLACED ( 8316 1080 ) N ;
    - _108_ AOI21xp33_ASAP7_75t_R + PLACED ( 8424 1080 ) N ;
    - _109_ AOI21xp33_ASAP7_75t_R + PLACED ( 8532 1080 ) N ;
    - _110_ OAI22xp33_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - _111_ OAI22xp33_ASAP7_75t_R + PLACED ( 8802 1080 ) N ;
    - _112_ OAI22xp33_ASAP7_75t_L + PLACED ( 8964 1080 ) N ;
    - _113_ XOR2xp5_ASAP7_75t_R + PLACED ( 9126 1080 ) N ;
    - _114_ XOR2xp5_ASAP7_75t_R + PLACED ( 9396 1080 ) N ;
    - _115_ AND2x2_ASAP7_75t_R + PLACED ( 5616 1350 ) FS ;
    - _116_ AND2x2_ASAP7_75t_R + PLACED ( 5778 1350 ) FS ;
    - _117_ OR2x2_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
    - _118_ NAND3xp33_ASAP7_75t_R + PLACED ( 6102 1350 ) FS ;
    - _119_ NOR3xp33_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - _120_ AO21x1_ASAP7_75t_R + PLACED ( 6426 1350 ) FS ;
    - _121_ OA21x2_ASAP7_75t_R + PLACED ( 6588 1350 ) FS ;
    - _122_ INVx1_ASAP7_75t_SL + PLACED ( 6750 1350 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7074 1350 ) FS ;
    - u_buf_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7236 1350 ) FS ;
    - u_buf_2 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7398 1350 ) FS ;
    - u_buf_3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED 7614 1350 FS ;
    - hold100 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7776 1350 ) FS ;
    - TIE_0 TIEHIx1_ASAP7_75t_R + PLACED ( 7938 1350 ) FS ;
    - TIE_1 TIELOx1_ASAP7_75t_R + PLACED ( 8046 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 20004 19880 ) N ;
    - stub_valid + NET stub_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 12004 120 ) N ;
    - cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 39880 10044 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_ctrl.valid$_DFF_P_ CLK ) ( u_table clk ) ;
    - stub_valid ( PIN stub_valid ) ( _101_ A )
      + ROUTED M2 ( 12004 120 ) ( * 1188 ) ;
END NETS
END DESIGN
