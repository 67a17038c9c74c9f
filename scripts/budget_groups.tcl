# slice pin groups of the port budgets
proc budget_group {port} {
  set name [regsub {\[\d+\]$} $port ""]
  switch -- $name {
    in_valid - in_key - in_value - in_row_valid - in_eos { return link_inputs }
    out_ready - sleep_req - rst_n { return held_inputs }
    scan_in { return scan_in }
    scan_en { return scan_en }
    in_ready { return in_ready }
    out_valid - out_data - out_last { return out_stream }
    sleep_ack - empty - ooo_count { return status }
    scan_out { return scan_out }
  }
  error "slice pin $port is in no budget group"
}
