# markers in a detailed router report, where a missing report is an error
proc router_markers {path} {
  if {![file readable $path]} {
    error "no router report at $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  regexp -all -line {^\s*violation type:} $text
}
