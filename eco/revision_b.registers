# Registers of the top whose next state revision B changes. New registers
# need no line. Equivalence with the synthesized revision B proves the list.
u_regs.host_rdata[0]
u_regs.host_rdata[1]
u_regs.host_rdata[6]
u_regs.irq_level
