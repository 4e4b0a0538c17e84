{
  "plusargs": ["+rdi"],
  "runs": [
    "+test=e3_mixed,rdi_lines",
    "+test=defaults,rdi_entry,rdi_unmapped",
    "+test=restart_traffic,line_entry,rdi_restart,rdi_timing"
  ]
}
