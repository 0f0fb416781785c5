79c034bc7ec110adf80ae784a8fe8aa28f4e50c6d640a1547a0fd6794a021b58  pnie_chip.def
