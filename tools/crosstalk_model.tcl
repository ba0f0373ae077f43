# the place-and-route tool's coupling model, for the crosstalk check and the repair rounds
#
# crosstalk_terms_on: the timer adds what switching neighbours do to each net, from the routed
# wires and the timing windows of the nets around it: late edges come later, early edges sooner.
# Every other factor of the model stays at the plain tables (share 1, early 1, no stacked inputs,
# port delays as given, no fitted terms), so the difference to crosstalk_terms_off is the
# coupling alone. The coupling switch of the parts is set as well, because a database keeps its
# parts, and one that holds -crosstalk_terms 0 would leave the coupling out under the aim.
proc crosstalk_terms_on {} {
  set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -coupling 2
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
}

# the fitted terms stay off and the coupling switch on, which have no effect without the aim; a
# reset of the parts would also end the database's own settings (the noise cures), and a switch
# at 0 would be kept in the databases that the repair rounds write
proc crosstalk_terms_off {} {
  set_signoff_aim -off
}

# a name for the model in the report
set ::crosstalk_model_name "coupling model of the place-and-route tool (coupling 2, other factors at the tables)"
