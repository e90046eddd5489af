# Registers and macro pins whose logic the channel select changes; new
# registers and their cones are taken without a line here.
u_regfile.control_enable*
u_regfile.register_sample*
u_regfile.axi_rdata*
lanes[[]*[]].u_readout_low.u_macro/wdata_in
lanes[[]*[]].u_readout_high.u_macro/wdata_in
