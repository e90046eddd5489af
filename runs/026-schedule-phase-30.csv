instance,offset_ps,reason
lanes[0].u_lane.u_r3.phase_q*,30,"trial: +30 ps on the phase registers, to time the loop with and without an offset at 909 ps"
lanes[1].u_lane.u_r3.phase_q*,30,"trial: +30 ps on the phase registers, to time the loop with and without an offset at 909 ps"
lanes[2].u_lane.u_r3.phase_q*,30,"trial: +30 ps on the phase registers, to time the loop with and without an offset at 909 ps"
lanes[3].u_lane.u_r3.phase_q*,30,"trial: +30 ps on the phase registers, to time the loop with and without an offset at 909 ps"
lanes[0].u_lane.u_h2.level_q*,0,"paths into the level loop keep 274.5 ps of setup slack at SS on the routed layout without an offset (runs/, record 021)"
lanes[1].u_lane.u_h2.level_q*,0,"paths into the level loop keep 302.8 ps of setup slack at SS on the routed layout without an offset (runs/, record 021)"
lanes[2].u_lane.u_h2.level_q*,0,"paths into the level loop keep 234.3 ps of setup slack at SS on the routed layout without an offset (runs/, record 021)"
lanes[3].u_lane.u_h2.level_q*,0,"paths into the level loop keep 298.7 ps of setup slack at SS on the routed layout without an offset (runs/, record 021)"
lanes[*].u_lane.u_carry_ram.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
lanes[*].u_lane.u_symbol_ram.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
lanes[*].u_readout_low.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
lanes[*].u_readout_high.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
u_mark_queue.u_queue_ram.u_macro,0,SRAM clock pins stay at 0 until a timing report shows a need
