# Resistance of the top's M8 and M9 straps, which the platform leaves at zero and
# which the final report's drop analysis refuses (PSM-0021), in ohm per square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
