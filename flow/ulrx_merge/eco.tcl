# HOLD REPAIR
set eco_hold_setup_margin 30          ;# ps of setup slack that a hold buffer must leave
