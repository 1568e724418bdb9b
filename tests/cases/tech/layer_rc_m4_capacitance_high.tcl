# layer RC as fitted, with the M4 capacitance raised by 8%
# source after read_liberty: values are in the Liberty units, kohm and fF per um, and kohm per via

# wires
set_layer_rc -layer M1 -resistance 3.12870e-02 -capacitance 1.29074e-01
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.26080e-01
set_layer_rc -layer M3 -resistance 3.12870e-02 -capacitance 1.39770e-01
set_layer_rc -layer M4 -resistance 1.80365e-02 -capacitance 1.56831e-01
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 1.43023e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 1.42730e-01
set_layer_rc -layer M7 -resistance 1.25095e-02 -capacitance 1.45635e-01
set_layer_rc -layer M8 -resistance 8.44656e-03 -capacitance 1.47410e-01
set_layer_rc -layer M9 -resistance 8.89467e-03 -capacitance 1.32652e-01

# vias
set_layer_rc -via V1 -resistance 1.66126e-03
set_layer_rc -via V2 -resistance 1.63292e-03
set_layer_rc -via V3 -resistance 1.55927e-03
set_layer_rc -via V4 -resistance 1.32159e-03
set_layer_rc -via V5 -resistance 1.29175e-03
set_layer_rc -via V6 -resistance 1.16060e-03
set_layer_rc -via V7 -resistance 1.13848e-03
set_layer_rc -via V8 -resistance 1.03144e-03

# nets before global routing
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layers {M4 M5}
