*SPEF "ieee 1481-1999"
*DESIGN "tiny"
*VENDOR "isonzo test cases"
*PROGRAM "isonzo test case"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk
*2 rst_n
*3 a
*4 b
*5 y
*6 q\[0\]
*7 q\[1\]
*8 n1
*9 n_wrong
*10 n3

*D_NET *1 0.002
*CAP
1 *1 0.002
*END

*D_NET *2 0.002
*CAP
1 *2 0.002
*END

*D_NET *3 0.002
*CAP
1 *3 0.002
*END

*D_NET *4 0.002
*CAP
1 *4 0.002
*END

*D_NET *5 0.002
*CAP
1 *5 0.002
*END

*D_NET *6 0.002
*CAP
1 *6 0.002
*END

*D_NET *7 0.002
*CAP
1 *7 0.002
*END

*D_NET *8 0.002
*CAP
1 *8 0.002
*END

*D_NET *9 0.002
*CAP
1 *9 0.002
*END

*D_NET *10 0.002
*CAP
1 *10 0.002
*END
