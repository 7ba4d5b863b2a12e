# Before the final report

# Give M8 and M9 the resistance that sign-off takes, which the platform leaves
# at zero and which stops the drop analysis
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
