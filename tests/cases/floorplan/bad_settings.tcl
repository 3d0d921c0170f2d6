# expect: layers MAX_ROUTING_LAYER must be M7
# expect: layers power mesh on M7 M8
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M8
set MIN_CLK_ROUTING_LAYER M4
set POWER_MESH_LAYERS {M7 M8}
set IO_PLACER_H M4
set IO_PLACER_V M5
set PDN_STRAPS {
    M5 0.12  0.072 5.4  0.300
    M7 1.6   2.4   8.0  1.200
    M8 1.6   2.4   8.0  1.200
}
