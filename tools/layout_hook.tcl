# laypnr's own settings for the layout stages, called through tool_hook

# Slack beyond the repairs' target goes to area and power. The setting is
# kept in the design, so the later stages' repairs follow it too.
proc placement_settings {} {
  set_opt_config -spend_slack 1
}

# By default hold repair also pads ends that meet the margin narrowly. The
# margin itself is what we want kept, so only the ends that miss it get
# buffers.
proc hold_repair_options {} {
  return -hold_missed_only
}
