# NAMES
# Register and gate names are those of the final revision's synthesis, so a
# cell that is missing or of another kind stops the stage.
proc expect_cell {inst_name pattern} {
  set master [[[find_inst $inst_name] getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: $inst_name is $master, not $pattern"
  }
}

# PAGE AND FILTER REGISTERS
# rsrp_page and rsrp_filter load r3_a0[16] and [17] with the symbol mask and
# clear on reset. A spare flip-flop on the free-running clock holds each, with
# D = enable ? rst_n & data : Q built from QN by one AOI22:
#   D = ~((enable & ~(rst_n & data)) | (~enable & QN))
# where enable is the mask's clock-gate enable, rsrp_we | ~rst_n.
expect_cell u_peer.u_gate_rsrp.u_icg ICG*
set enable [net_at u_peer.u_gate_rsrp.u_icg ENA]
set reset  [[[ord::get_db_block] findBTerm rst_n] getNet]

foreach {group bit name} {spare_peer_1 16 page spare_peer_2 17 filter} {
  hook ${group}_inv0 A [net_at "u_peer.r3_a0\[$bit\]\$_DFF_P_" QN]
  hook ${group}_inv0 Y [set data [new_net eco_${name}_data]]
  hook ${group}_nand0 A [nearest_copy $reset ${group}_nand0]
  hook ${group}_nand0 B $data
  hook ${group}_nand0 Y [set load_n [new_net eco_${name}_load_n]]
  hook ${group}_ffinv A $enable
  hook ${group}_ffinv Y [set enable_n [new_net eco_${name}_enable_n]]
  hook ${group}_select A1 $enable
  hook ${group}_select A2 $load_n
  hook ${group}_select B1 $enable_n
  hook ${group}_select B2 [net_at ${group}_ff QN]
  hook ${group}_select Y [set next [new_net eco_${name}_next]]
  hook ${group}_ff D $next
}

# VERDICT
# r4_rsrp takes measure & ~(filter & mismatch), built as one AO22 in the peer
# group nearest the register: measure & (filter_n | ~mismatch). The XOR of the
# two QN outputs is the mismatch itself, and the filter's QN is filter_n.
set measure [cut_load {u_peer.r4_rsrp$_DFF_P_} D eco_verdict]
hook spare_peer_1_xor A [net_at {u_peer.r3_page$_DFF_P_} QN]
hook spare_peer_1_xor B [net_at spare_peer_1_ff QN]
hook spare_peer_1_xor Y [set mismatch [new_net eco_page_mismatch]]
hook spare_peer_1_inv1 A $mismatch
hook spare_peer_1_inv1 Y [set match [new_net eco_page_match]]
hook spare_peer_1_ao A1 $measure
hook spare_peer_1_ao A2 [net_at spare_peer_2_ff QN]
hook spare_peer_1_ao B1 $measure
hook spare_peer_1_ao B2 $match
hook spare_peer_1_ao Y [net_at {u_peer.r4_rsrp$_DFF_P_} D]

# ID
# Bit 0 of a READ_DATA response's data is set when the register number
# (u_ingress.r1_idx[3:0]) is 0. _087991_ drives the complement of that bit to
# the four response entries, whose OAI22 selects invert it, and _082979_ tells
# a READ_DATA response (push_code[0]).
expect_cell _087991_ AO221*
expect_cell _082979_ INV*
set push_data_n [net_at _087991_ Y]
set selected_n [cut_driver _087991_ Y eco_read_value0_n]
hook spare_cfg_1_nand0 A [net_at {u_ingress.r1_idx[0]$_DFF_P_} QN]
hook spare_cfg_1_nand0 B [net_at {u_ingress.r1_idx[1]$_DFF_P_} QN]
hook spare_cfg_1_nand0 Y [set low_n [new_net eco_id_low_n]]
hook spare_cfg_1_nand1 A [net_at {u_ingress.r1_idx[2]$_DFF_P_} QN]
hook spare_cfg_1_nand1 B [net_at {u_ingress.r1_idx[3]$_DFF_P_} QN]
hook spare_cfg_1_nand1 Y [set high_n [new_net eco_id_high_n]]
hook spare_cfg_1_nor0 A $low_n
hook spare_cfg_1_nor0 B $high_n
hook spare_cfg_1_nor0 Y [set id_read [new_net eco_id_read]]
hook spare_cfg_1_inv0 A $selected_n
hook spare_cfg_1_inv0 Y [set selected [new_net eco_read_value0]]
hook spare_cfg_1_aoi A1 [net_at _082979_ Y]
hook spare_cfg_1_aoi A2 $id_read
hook spare_cfg_1_aoi B $selected
hook spare_cfg_1_aoi Y $push_data_n
