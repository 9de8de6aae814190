# The change on release 1.1's synthesized netlist, as the edit makes it on
# the spare cells of the layout: one line a new cell (cell, instance, pins),
# or a pin of an old cell moved to another net (instance, pin=net).
sg13g2_nand2_1 line_error_hold_gate A=_050755_ B=_035187_ Y=line_error_hold
sg13g2_a21oi_1 line_error_stay_gate A1=line_error_flag A2=line_error_hold B1=_035557_ Y=line_error_stay_n
sg13g2_nand2_1 line_error_next_gate A=line_error_stay_n B=_017295_ Y=line_error_next
sg13g2_dfrbp_1 line_error_flag_reg CLK=clk_core RESET_B=_035859_ D=line_error_next Q=line_error_flag
sg13g2_mux2_1 line_error_read_mux A0=_099708_ A1=line_error_flag S=_050699_ X=line_error_read
_223068_ C=line_error_read
