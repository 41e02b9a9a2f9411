# SINGLE
# The spare flop holds SINGLE with the register's polarity, so that its QN pairs with the QN of
# the patched netlist's register. Its D takes the written bit in the command cycle of a CTRL write,
# its own value otherwise, and 0 in reset.
flop  single            SDFH   u_ctrl.single$_SDFFE_PP0P_
gate  single_true       INV    A=single/QN
gate  write_n           NAND2  A=u_ctrl._253_/Y B=u_axil._1415_/Y
gate  write             INV    A=write_n/Y
gate  single_hold_n     AOI22  A1=write/Y A2=u_axil._1365_/Y B1=write_n/Y B2=single_true/Y
gate  single_next       NOR2   A=single_hold_n/Y B=_0675_/Y
move  single/D  single_next/Y

# RUN STATE
# A report load while SINGLE is set stops the run as a stop command does. The stop command and the
# reset enter the next state of the run, the readies and the framing states at five pins, which
# move onto the same OR with the new term; the start and abort of the evaluation keep the plain
# command, as in the RTL.
gate  single_stop_n     NAND2  A=u_peak._08778_/Y B=single_true/Y
gate  stop_reset_n      INV    A=u_seq._1336_/Y
gate  run_stop          NAND2  A=stop_reset_n/Y B=single_stop_n/Y
move  u_seq._0977_/A1  run_stop/Y
move  u_seq._0977_/B1  run_stop/Y
move  u_seq._1340_/A   run_stop/Y
move  u_seq._1337_/B   run_stop/Y
move  u_seq._1344_/B   run_stop/Y

# CTRL READ DATA
# SINGLE joins bit 1 of the read data register when CTRL is read outside a memory read and reset.
gate  ctrl_word_n       NAND2  A=u_axil._1003_/Y B=u_axil._1012_/Y
gate  ctrl_single_n     NAND2  A=u_axil._1034_/Y B=single_true/Y
gate  read_data1_n      INV    A=u_axil._1048_/Y
gate  read_data1        OAI22  A1=ctrl_word_n/Y A2=ctrl_single_n/Y B1=read_data1_n/Y B2=read_data1_n/Y
move  u_axil.s_axil_rdata[1]$_SDFF_PP0_/D  read_data1/Y

# BUDGET
# The 12 gates and the flop above, and one inverter pair that may be needed as delay on one path.
budget 15
