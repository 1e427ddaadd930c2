# written by scripts/hotspot/make_bars_case.py
set hotspot_share_radius 20.0
set hotspot_share_bar 40.0
