# Made by scripts/fit_layer_rc.py from run 9 (its routed DEF and the sign-off's slow-corner SPEF)
# Resistance in kOhm and capacitance in pF, per um for wires.

# Routed wires, for global-route estimates
set_layer_rc -layer Metal2 -resistance 4.62340e-04 -capacitance 1.62280e-04
set_layer_rc -layer Metal3 -resistance 4.54243e-04 -capacitance 1.68411e-04
set_layer_rc -layer Metal4 -resistance 4.25430e-04 -capacitance 1.68061e-04
set_layer_rc -layer Metal5 -resistance 4.49624e-04 -capacitance 1.62915e-04

# Placement estimates
set_wire_rc -signal -resistance 1.37027e-03 -capacitance 1.73022e-04
set_wire_rc -clock -resistance 2.06321e-03 -capacitance 1.39393e-04

# Cuts, as extraction takes them from the technology LEF
set_layer_rc -via Via1 -resistance 2.00000e-02
set_layer_rc -via Via2 -resistance 2.00000e-02
set_layer_rc -via Via3 -resistance 2.00000e-02
set_layer_rc -via Via4 -resistance 2.00000e-02
set_layer_rc -via TopVia1 -resistance 4.00000e-03
