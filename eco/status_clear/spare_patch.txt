# STATUS write-1-to-clear on release 1.2's spare cells
#
# net ALIAS NET DRIVER MASTER
#     A net of release 1.2's final layout, taken only if DRIVER of MASTER
#     is on it, so that a rebuilt start with other names stops the change.
# cell FUNCTION KIND PIN=ALIAS ...
#     A patch cell of a kind in the spare mix. Its output is a new net
#     named after the function, which later lines use as an alias.
# move INSTANCE PIN ALIAS
#     A pin of release 1.2 taken off its net and put on a patch net.
#
# The synthesized patched RTL changes the next state of the two sticky
# bits and the enables of the two counters' clock gates, all through the
# decode of a STATUS write. The counters keep their logic: their gates
# also open on a clear, and with no error in that cycle each loads its own
# value.

# Write strobe, STATUS address and write data bits
net register_write_n u_csr/_0018_ u_csr/_0674_ OR4x2_ASAP7_75t_L
net select_status_n u_apb_bridge/_0069_ u_apb_bridge/_0419_ INVx2_ASAP7_75t_L
net write_data_2 u_csr/_0100_ u_csr/_0756_ INVx3_ASAP7_75t_L
net write_data_3 u_csr/_0103_ u_csr/_0759_ INVx2_ASAP7_75t_L

# Single errors: the gate's enable, the flags and the sticky bit's next state
net single_enable_old u_csr/u_single_gate/_02_ u_csr/u_single_gate/_04_ INVx1_ASAP7_75t_L
net single_flag_0_n net27097 rebuffer27882 BUFx4_ASAP7_75t_L
net single_flags_1_5_zero u_csr/_0025_ u_csr/_0681_ AND5x1_ASAP7_75t_L
net single_next_old_n u_csr/_0276_ u_csr/_0927_ AO32x1_ASAP7_75t_L

# Double errors: the gate's enable, the flags and the sticky bit's next state
net double_enable_old u_csr/u_double_gate/_01_ u_csr/u_double_gate/_02_ OR2x2_ASAP7_75t_L
net double_flags_nonzero u_csr/_0028_ u_csr/_0684_ INVx1_ASAP7_75t_L
net double_next_old u_csr/_0656_ u_csr/_1277_ AO21x1_ASAP7_75t_L

# Decode a write of STATUS
cell status_write NOR2x1 A=register_write_n B=select_status_n

# Drive the decode and the data bits to the clock gates
# The gates and sticky bits stand about 30 um from the write decode, a
# wire that an x1 gate would drive past the slew limit.
cell status_write_long BUFx4 A=status_write
cell write_data_3_long BUFx2 A=write_data_3
cell write_data_2_long BUFx2 A=write_data_2

# Clear STATUS.SINGLE unless a single error arrives on the same edge
cell single_enable AO21x1 A1=status_write_long A2=write_data_3_long B=single_enable_old
cell single_clear_unmet AND4x1 A=status_write_long B=write_data_3_long C=single_flag_0_n D=single_flags_1_5_zero
cell single_next NOR2x1 A=single_next_old_n B=single_clear_unmet

# Clear STATUS.DOUBLE unless a double error arrives on the same edge
cell double_enable AO21x1 A1=status_write_long A2=write_data_2_long B=double_enable_old
cell double_clear_n NAND2x1 A=status_write_long B=write_data_2_long
cell double_next OA21x2 A1=double_clear_n A2=double_flags_nonzero B=double_next_old

# Gates and sticky bits onto the new nets
move u_csr/u_single_gate/u_cell ENA single_enable
move u_csr/single_sticky$_DFF_P_ D single_next
move u_csr/u_double_gate/u_cell ENA double_enable
move u_csr/double_sticky$_DFF_P_ D double_next
