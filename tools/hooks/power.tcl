# With SLACK_FOR_POWER = 1, timed placement and setup repair give the slack beyond their margins for area and
# power.
if {$::env(SLACK_FOR_POWER)} {
  set_opt_config -spend_slack 1
}

# With NOISE_CURES = 0, repairs leave out the buffers against crosstalk on nets into and over hardened blocks,
# which no limit of sign-off asks for; slew, load and fanout limits are still repaired.
if {!$::env(NOISE_CURES)} {
  set_signoff_parts -noise_cures 0
}
