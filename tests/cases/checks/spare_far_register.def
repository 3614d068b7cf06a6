VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cooma_eepp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
COMPONENTS 22 ;
    - spare_01_inv_1 INVx1_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - spare_01_buf_1 BUFx4_ASAP7_75t_L + PLACED ( 11350 10260 ) N ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 12700 10260 ) N ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 14050 10260 ) N ;
    - spare_01_and2_1 AND2x2_ASAP7_75t_L + PLACED ( 15400 10260 ) N ;
    - spare_01_or2_1 OR2x2_ASAP7_75t_L + PLACED ( 16750 10260 ) N ;
    - spare_01_xor2_1 XOR2x1_ASAP7_75t_L + PLACED ( 18100 10260 ) N ;
    - spare_01_xnor2_1 XNOR2x1_ASAP7_75t_L + PLACED ( 19450 10260 ) N ;
    - spare_01_aoi21_1 AOI21x1_ASAP7_75t_L + PLACED ( 20800 10260 ) N ;
    - spare_01_oai21_1 OAI21x1_ASAP7_75t_L + PLACED ( 22150 10260 ) N ;
    - spare_01_aoi22_1 AOI22x1_ASAP7_75t_L + PLACED ( 23500 10260 ) N ;
    - spare_01_oai22_1 OAI22x1_ASAP7_75t_L + PLACED ( 24850 10260 ) N ;
    - spare_01_sdf_1 SDFHx1_ASAP7_75t_L + PLACED ( 26200 10260 ) N ;
    - spare_01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 27550 10260 ) N ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 27712 10260 ) N ;
    - u_flip.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12000 12150 ) N ;
    - u_scheduler.issued$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14000 12150 ) N ;
    - u_config.target\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 16000 12150 ) N ;
    - u_ring.byte_index\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 18000 12150 ) N ;
    - g_lane\[2\].u_lane.base_metric\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 12150 ) N ;
    - u_builder.run_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 22000 12150 ) N ;
    - u_flip.beat\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 190000 12150 ) N ;
END COMPONENTS
END DESIGN
