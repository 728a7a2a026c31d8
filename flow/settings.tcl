# FLOORPLAN
# Die and notch corners in um, frozen with the RTL (52% of the L, 1.3 : 1, notch 40% x 45%).
set frozen_die {291.168 224.100}
set frozen_notch {174.690 123.390}
set core_margin_sites 38
set core_margin_rows 8
set macro_halo 2.16
set bank_channel 12.0
set shift_net_width 24.0
set descriptor_channel 8.64
set descriptor_pin_span 40.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers {M1 M7}
set supply_layers {M8 M9}
set router_layers {M2 M7}

# PLACEMENT
set place_density 0.60

