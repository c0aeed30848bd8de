# Trial change: inverter pair on one bus register bit

# Put two spare inverters of the nearest group between irq_enable[6] and its gate
insert_on_net {u_aon.u_ahb_regs.irq_enable\[6\]} u_aon.spare_g00_inv_0 A Y u_aon.u_ahb_regs._260959_/A2
insert_on_net u_aon.spare_g00_inv_0_Y u_aon.spare_g00_inv_1 A Y u_aon.u_ahb_regs._260959_/A2
