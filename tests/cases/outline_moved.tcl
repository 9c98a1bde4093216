# Broken input for the utilization item of scripts/check_targets.py: the
# partition's settings with an outline one die step wider than the one that
# the floorplan stage used, which the check must fail.
set die_width 129.600
set die_height 150.660
