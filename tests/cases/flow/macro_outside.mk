# Bad case for the floorplan: bank channels too wide for the core, so the last macro lands outside it
BANK_CHANNEL = 60.0
