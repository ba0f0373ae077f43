# repair round on the routed layout: setup margin with the coupling terms
export COUPLED_SETUP_MARGIN = 25
