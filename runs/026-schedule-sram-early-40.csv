instance,offset_ps,reason
lanes[0].u_lane.u_r3.phase_q*,0,"Routed with +60 ps (runs/, record 020) the paths into the loop kept 36.5 ps of setup slack at SS behind 20 hold buffers that the offset cost at FF; routed without it (record 021) they keep 99.6 ps and need no hold buffer, so the loop closes with margin at 0"
lanes[1].u_lane.u_r3.phase_q*,0,"Routed with +60 ps (runs/, record 020) the paths into the loop kept 41.5 ps of setup slack at SS behind 22 hold buffers that the offset cost at FF; routed without it (record 021) they keep 109.6 ps and need no hold buffer, so the loop closes with margin at 0"
lanes[2].u_lane.u_r3.phase_q*,0,"Routed with +60 ps (runs/, record 020) the paths into the loop kept 73.1 ps of setup slack at SS behind 18 hold buffers that the offset cost at FF; routed without it (record 021) they keep 98.0 ps and need no hold buffer, so the loop closes with margin at 0"
lanes[3].u_lane.u_r3.phase_q*,0,"Routed with +60 ps (runs/, record 020) the paths into the loop kept 49.3 ps of setup slack at SS behind 23 hold buffers that the offset cost at FF; routed without it (record 021) they keep 102.6 ps and need no hold buffer, so the loop closes with margin at 0"
lanes[0].u_lane.u_h2.level_q*,0,"paths into the level loop keep 274.5 ps of setup slack at SS on the routed layout without an offset (runs/, record 021)"
lanes[1].u_lane.u_h2.level_q*,0,"paths into the level loop keep 302.8 ps of setup slack at SS on the routed layout without an offset (runs/, record 021)"
lanes[2].u_lane.u_h2.level_q*,0,"paths into the level loop keep 234.3 ps of setup slack at SS on the routed layout without an offset (runs/, record 021)"
lanes[3].u_lane.u_h2.level_q*,0,"paths into the level loop keep 298.7 ps of setup slack at SS on the routed layout without an offset (runs/, record 021)"
lanes[*].u_lane.u_carry_ram.u_macro,-40,"trial: SRAM clock pins 40 ps early, so that hold at the macro data inputs needs less padding"
lanes[*].u_lane.u_symbol_ram.u_macro,-40,"trial: SRAM clock pins 40 ps early, so that hold at the macro data inputs needs less padding"
lanes[*].u_readout_low.u_macro,-40,"trial: SRAM clock pins 40 ps early, so that hold at the macro data inputs needs less padding"
lanes[*].u_readout_high.u_macro,-40,"trial: SRAM clock pins 40 ps early, so that hold at the macro data inputs needs less padding"
u_mark_queue.u_queue_ram.u_macro,-40,"trial: SRAM clock pins 40 ps early, so that hold at the macro data inputs needs less padding"
