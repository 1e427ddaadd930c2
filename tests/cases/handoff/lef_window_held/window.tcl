set window_box {46.50 55.14 61.50 70.14}
set window_layers {M5 M6 M7}
set window_cut_layers {V4 V5 V6 V7}
set window_spacing 0.072
