# Bad case for the power grid: at this M5 strap pitch the context table gets a VSS strap but no VDD strap
PDN_M5_PITCH = 20.0
