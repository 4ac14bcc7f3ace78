# hold_keep, with the hold padding held to 15 ps above each port path's setup margin
set hold_repair_setup_margin 0.30
set port_pad_setup_guard 0.015
