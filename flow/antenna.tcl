# Antenna repair after global routing, with margin for the nets that reach the SRAMs
repair_antennas -iterations 5 -ratio_margin 30
