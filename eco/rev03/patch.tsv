disconnect	u_regs.u_revision.g_bit\[0\].u_high	H
disconnect	u_regs.u_revision.g_bit\[0\].u_low	L
connect	u_regs.u_revision.g_bit\[0\].u_high	H	u_regs.u_revision.g_bit\[0\].low
