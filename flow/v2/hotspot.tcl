# the share bar is set from the placed trial's figure
set hotspot_share_radius 20.0
set hotspot_share_bar 25.0
