instance,offset_ps,reason
lanes[0].u_lane.u_r3.phase_q*,51,"The delay cell and buffer in the routed tree, sized for +60 ps at SS, put these registers at +62.9 to +66.2 ps at SS and at +35.0 to +35.9 ps at FF, where the cells take about 0.55 of their SS delay, so +51 ps lies within 16 ps of both. Against the same tree without them, the offset gives the paths into the loop 65 ps of setup slack at SS and takes 76 ps from the paths out, which keep 621 ps."
lanes[1].u_lane.u_r3.phase_q*,46,"The delay cell and buffer in the routed tree, sized for +60 ps at SS, put these registers at +58.7 to +59.6 ps at SS and at +31.7 to +32.2 ps at FF, where the cells take about 0.55 of their SS delay, so +46 ps lies within 15 ps of both. Against the same tree without them, the offset gives the paths into the loop 59 ps of setup slack at SS and takes 69 ps from the paths out, which keep 569 ps."
lanes[2].u_lane.u_r3.phase_q*,47,"The delay cell and buffer in the routed tree, sized for +60 ps at SS, put these registers at +60.2 to +60.4 ps at SS and at +33.9 to +34.1 ps at FF, where the cells take about 0.55 of their SS delay, so +47 ps lies within 14 ps of both. Against the same tree without them, the offset gives the paths into the loop 59 ps of setup slack at SS and takes 70 ps from the paths out, which keep 624 ps."
lanes[0].u_lane.u_h2.level_q*,0,paths into and out of the hysteresis level loop are within 45 ps of each other after the tree
lanes[1].u_lane.u_h2.level_q*,0,paths into and out of the hysteresis level loop are within 45 ps of each other after the tree
lanes[2].u_lane.u_h2.level_q*,0,paths into and out of the hysteresis level loop are within 45 ps of each other after the tree
lanes[*].u_lane.u_carry_ram.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
lanes[*].u_lane.u_symbol_ram.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
lanes[*].u_readout_low.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
lanes[*].u_readout_high.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
u_mark_queue.u_queue_ram.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
