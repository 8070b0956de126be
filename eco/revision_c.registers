# Registers of the top whose next state revision C changes: the read of
# SMP_CFG and of ID, and the error answer to 0x018. New registers need no
# line. The pin registers of the Q samples are spliced: every reader of
# their outputs reads the conjugated sample instead. The plan's end check
# and equivalence with the synthesized revision C prove the list.
u_regs.host_rdata[0]
u_regs.host_rdata[1]
u_regs.host_err
splice u_smp_in.smp_l1_q[*]
splice u_smp_in.smp_l5_q[*]
