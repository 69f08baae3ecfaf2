set top_layer M7
