if { [info exists ::env(PNR_HOLD_HOOK)] && $::env(PNR_HOLD_HOOK) ne "" } {
  source $::env(PNR_HOLD_HOOK)
}
