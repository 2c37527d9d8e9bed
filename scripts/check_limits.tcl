# Limits of the project's own checks

# Utilization in percent, 52% at the floorplan
set utilization_floorplan_band {51.0 53.0}
set utilization_placed_band {52.0 65.0}

# Clock tree at each corner, in ns
# The SRAM clock pins lead the mean register arrival by a few hundred picoseconds, to give the SRAM read path room.
# The spread of the port registers is not repeated here, because the sign-off clock check judges it.
set clock_limits {
  slow {register_skew_max 0.30 register_insertion_max 2.00 sram_lead_min 0.10 sram_lead_max 0.50}
  fast {register_skew_max 0.17 register_insertion_max 1.20 sram_lead_min 0.05 sram_lead_max 0.50}
}
