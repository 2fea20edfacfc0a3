# Final report preparation

# Give M8 and M9 the resistance of the extraction rules, which the platform
# leaves at zero, so that the drop analysis of the final report can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
