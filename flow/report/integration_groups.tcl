# Port groups of the integration notes

# Each row is a label, the ports, their direction and the variable of the
# level's functional SDC that holds their budget
set port_groups(tehachapi_ebc) {
  {{packet stream in} {pkt_valid pkt_data[*]} input packet_in}
  {{packet stream out} {pkt_ready} output packet_out}
  {{result stream in} {res_ready} input result_in}
  {{result stream out} {res_valid res_data[*]} output result_out}
  {{reset} {rst_n} input test_in}
  {{scan in} {scan_in[*]} input test_in}
  {{scan out} {scan_out[*]} output test_out}
}
set port_groups(ebc_partition) {
  {{edge-store loads and control in} {rst_n ld_valid ld_addr[*] ld_data[*] ctl_start ctl_edges[*]} input control_in}
  {{control out} {ctl_done[*]} output control_out}
  {{brick returns and credits in} {req_credit[*] obs_valid[*] obs_data[*]} input brick_in}
  {{brick requests out} {req_valid[*] req_brick[*]} output brick_out}
  {{report credits in} {report_credit[*]} input report_in}
  {{edge reports out} {report_valid[*] report_edge[*] report_blocked[*]} output report_out}
  {{scan in} {scan_in[*]} input scan_in}
  {{scan out} {scan_out[*]} output scan_out}
}
set partition_instances {u_part_ne u_part_se u_part_nw u_part_sw}
