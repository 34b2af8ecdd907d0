# Fitted layer table with every capacitance doubled
# The RC correlation must fail on it.

set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 2.00000e-10
set_layer_rc -layer M2 -resistance 2.97085e-02 -capacitance 3.81622e-01
set_layer_rc -layer M3 -resistance 3.12935e-02 -capacitance 3.47530e-01
set_layer_rc -layer M4 -resistance 1.80495e-02 -capacitance 3.21244e-01
set_layer_rc -layer M5 -resistance 1.89979e-02 -capacitance 3.50462e-01
set_layer_rc -layer M6 -resistance 1.18782e-02 -capacitance 3.15942e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 2.94060e-01
set_layer_rc -via V1 -resistance 1.71183e-02
set_layer_rc -via V2 -resistance 1.70019e-02
set_layer_rc -via V3 -resistance 1.69901e-02
set_layer_rc -via V4 -resistance 1.16185e-02
set_layer_rc -via V5 -resistance 1.14384e-02
set_layer_rc -via V6 -resistance 8.20000e-03
set_layer_rc -via V7 -resistance 8.20000e-03
set_layer_rc -via V8 -resistance 6.30000e-03
set_wire_rc -signal -resistance 4.27352e-02 -capacitance 3.43080e-01
set_wire_rc -clock -resistance 4.70386e-02 -capacitance 3.39566e-01
