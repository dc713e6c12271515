s/^\( *- spare_c05_tied0 ( spare_c05_tie0 L_LO )\) ( spare_c05_nand2 A )/\1/
s/^\( *- u_regs.cmd_write_q \)/\1( spare_c05_nand2 A ) /
