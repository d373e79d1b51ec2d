# Where each port of the timeout's cones meets the released partition, for flow/eco/bind_spares.py
# register NAME Q-PORT D-PORT: a new register, bound to a spare flop
# q PORT INSTANCE: the net on the Q pin of the released register whose instance name starts with INSTANCE$
# net PORT INSTANCE/PIN: the net that the pin has in the released layout (the point's old function)
# move PORT INSTANCE/PIN: the pin is moved onto the port's new net (the point's new function)
# A fourth field 'critical' marks a point whose timing binds: its cells are bound first and nearest to it
#
register	silence_prescaler[0]	prescaler[0]	prescaler_next[0]
register	silence_prescaler[1]	prescaler[1]	prescaler_next[1]
register	silence_prescaler[2]	prescaler[2]	prescaler_next[2]
register	silence_prescaler[3]	prescaler[3]	prescaler_next[3]
register	silence_prescaler[4]	prescaler[4]	prescaler_next[4]
register	silence_prescaler[5]	prescaler[5]	prescaler_next[5]
register	silence_tick	tick	tick_d
register	silence_tick_next	tick_next	tick_next_d
register	g_link[0].u_link.silence_ticks[0]	ticks[0]	ticks_next[0]
register	g_link[0].u_link.silence_ticks[1]	ticks[1]	ticks_next[1]
register	g_link[0].u_link.silence_ticks[2]	ticks[2]	ticks_next[2]
register	g_link[0].u_link.silence_expire	expire[0]	expire_next[0]
register	g_link[1].u_link.silence_ticks[0]	ticks[3]	ticks_next[3]
register	g_link[1].u_link.silence_ticks[1]	ticks[4]	ticks_next[4]
register	g_link[1].u_link.silence_ticks[2]	ticks[5]	ticks_next[5]
register	g_link[1].u_link.silence_expire	expire[1]	expire_next[1]
register	g_link[2].u_link.silence_ticks[0]	ticks[6]	ticks_next[6]
register	g_link[2].u_link.silence_ticks[1]	ticks[7]	ticks_next[7]
register	g_link[2].u_link.silence_ticks[2]	ticks[8]	ticks_next[8]
register	g_link[2].u_link.silence_expire	expire[2]	expire_next[2]
register	g_link[3].u_link.silence_ticks[0]	ticks[9]	ticks_next[9]
register	g_link[3].u_link.silence_ticks[1]	ticks[10]	ticks_next[10]
register	g_link[3].u_link.silence_ticks[2]	ticks[11]	ticks_next[11]
register	g_link[3].u_link.silence_expire	expire[3]	expire_next[3]
q	locked[0]	g_link[0].u_link.u_resync.locked
q	marker_valid[0]	g_link[0].u_link.u_decoder.marker_valid
q	payload_low[0]	g_link[0].u_link.u_decoder.payload[0]
q	local_epoch_low[0]	g_link[0].u_link.u_resync.local_epoch[0]
q	payload_low[1]	g_link[0].u_link.u_decoder.payload[1]
q	local_epoch_low[1]	g_link[0].u_link.u_resync.local_epoch[1]
net	enable_old[0]	g_link[0].u_link.u_clock_gate.u_cell/GATE	critical
move	enable_new[0]	g_link[0].u_link.u_clock_gate.u_cell/GATE	critical
net	locked_next_old[0]	g_link[0].u_link.u_resync.locked$/D
move	locked_next_new[0]	g_link[0].u_link.u_resync.locked$/D
net	have_marker_next_old[0]	g_link[0].u_link.u_resync.have_marker$/D
move	have_marker_next_new[0]	g_link[0].u_link.u_resync.have_marker$/D
net	joined_next_old[0]	g_link[0].u_link.u_resync.joined$/D
move	joined_next_new[0]	g_link[0].u_link.u_resync.joined$/D
q	locked[1]	g_link[1].u_link.u_resync.locked
q	marker_valid[1]	g_link[1].u_link.u_decoder.marker_valid
q	payload_low[2]	g_link[1].u_link.u_decoder.payload[0]
q	local_epoch_low[2]	g_link[1].u_link.u_resync.local_epoch[0]
q	payload_low[3]	g_link[1].u_link.u_decoder.payload[1]
q	local_epoch_low[3]	g_link[1].u_link.u_resync.local_epoch[1]
net	enable_old[1]	g_link[1].u_link.u_clock_gate.u_cell/GATE	critical
move	enable_new[1]	g_link[1].u_link.u_clock_gate.u_cell/GATE	critical
net	locked_next_old[1]	g_link[1].u_link.u_resync.locked$/D
move	locked_next_new[1]	g_link[1].u_link.u_resync.locked$/D
net	have_marker_next_old[1]	g_link[1].u_link.u_resync.have_marker$/D
move	have_marker_next_new[1]	g_link[1].u_link.u_resync.have_marker$/D
net	joined_next_old[1]	g_link[1].u_link.u_resync.joined$/D
move	joined_next_new[1]	g_link[1].u_link.u_resync.joined$/D
q	locked[2]	g_link[2].u_link.u_resync.locked
q	marker_valid[2]	g_link[2].u_link.u_decoder.marker_valid
q	payload_low[4]	g_link[2].u_link.u_decoder.payload[0]
q	local_epoch_low[4]	g_link[2].u_link.u_resync.local_epoch[0]
q	payload_low[5]	g_link[2].u_link.u_decoder.payload[1]
q	local_epoch_low[5]	g_link[2].u_link.u_resync.local_epoch[1]
net	enable_old[2]	g_link[2].u_link.u_clock_gate.u_cell/GATE	critical
move	enable_new[2]	g_link[2].u_link.u_clock_gate.u_cell/GATE	critical
net	locked_next_old[2]	g_link[2].u_link.u_resync.locked$/D
move	locked_next_new[2]	g_link[2].u_link.u_resync.locked$/D
net	have_marker_next_old[2]	g_link[2].u_link.u_resync.have_marker$/D
move	have_marker_next_new[2]	g_link[2].u_link.u_resync.have_marker$/D
net	joined_next_old[2]	g_link[2].u_link.u_resync.joined$/D
move	joined_next_new[2]	g_link[2].u_link.u_resync.joined$/D
q	locked[3]	g_link[3].u_link.u_resync.locked
q	marker_valid[3]	g_link[3].u_link.u_decoder.marker_valid
q	payload_low[6]	g_link[3].u_link.u_decoder.payload[0]
q	local_epoch_low[6]	g_link[3].u_link.u_resync.local_epoch[0]
q	payload_low[7]	g_link[3].u_link.u_decoder.payload[1]
q	local_epoch_low[7]	g_link[3].u_link.u_resync.local_epoch[1]
net	enable_old[3]	g_link[3].u_link.u_clock_gate.u_cell/GATE	critical
move	enable_new[3]	g_link[3].u_link.u_clock_gate.u_cell/GATE	critical
net	locked_next_old[3]	g_link[3].u_link.u_resync.locked$/D
move	locked_next_new[3]	g_link[3].u_link.u_resync.locked$/D
net	have_marker_next_old[3]	g_link[3].u_link.u_resync.have_marker$/D
move	have_marker_next_new[3]	g_link[3].u_link.u_resync.have_marker$/D
net	joined_next_old[3]	g_link[3].u_link.u_resync.joined$/D
move	joined_next_new[3]	g_link[3].u_link.u_resync.joined$/D
