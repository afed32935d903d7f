# Placement draws the registers of one clock leaf together, and wires keep off the leaf strips. The
# sign-off has no crosstalk check, so the repairs buffer no net against its neighbours. The database
# keeps both settings for the later stages.
set_signoff_parts -noise_cures 0 -clock_power 1
