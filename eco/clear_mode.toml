# Masked clear on the routed 1.3 top: CLEAR_MODE.keep_disabled in a spare
# flop, and the clear term of the tile banks' write mask, from spare gates

# Nets of the 1.3 netlist that the fix reads. Register outputs go by their
# driver, the rest by name; the stage stops if a name or driver is not found.
[taps]
index_0_n = { driver = "u_ingress.port_data[64]$_DFF_P_/QN" }
index_1_n = { driver = "u_ingress.port_data[65]$_DFF_P_/QN" }
index_2_n = { driver = "u_ingress.port_data[66]$_DFF_P_/QN" }
index_3_n = { driver = "u_ingress.port_data[67]$_DFF_P_/QN" }
value_0_n = { driver = "u_ingress.port_data[0]$_DFF_P_/QN" }
apply = { net = "net6219", driver = "rebuffer6305/Y" }
reset_n = { net = "net3029", driver = "load_slew3035/Y" }
clear_valid = { net = "_06419_", driver = "_16423_/Y" }
clear_valid_n = { net = "net3060", driver = "load_slew3066/Y" }

# keep_disabled is stored inverted, since the spare flop has only QN:
# d = !(reset_n & (load ? value : keep_disabled)). The OAI22 makes the mux
# from the inverted value and state: (load | !keep) & (!load | !value).
[[gate]]
name = "index_low"
cell = "NAND2"
pins = { A = "index_0_n", B = "index_1_n", Y = "eco_index_low_n" }

[[gate]]
name = "index_high"
cell = "NAND2"
pins = { A = "index_3_n", B = "apply", Y = "eco_index_high_n" }

[[gate]]
name = "index_match"
cell = "NOR2"
pins = { A = "eco_index_low_n", B = "eco_index_high_n", Y = "eco_index_match" }

[[gate]]
name = "index_match_n"
cell = "INV"
pins = { A = "eco_index_match", Y = "eco_index_match_n" }

[[gate]]
name = "load"
cell = "NOR2"
pins = { A = "eco_index_match_n", B = "index_2_n", Y = "eco_load" }

[[gate]]
name = "load_n"
cell = "INV"
pins = { A = "eco_load", Y = "eco_load_n" }

[[gate]]
name = "next"
cell = "OAI22"
pins = { A1 = "eco_load", A2 = "eco_keep_n", B1 = "eco_load_n", B2 = "value_0_n", Y = "eco_keep_next" }

[[gate]]
name = "next_reset"
cell = "NAND2"
pins = { A = "reset_n", B = "eco_keep_next", Y = "eco_keep_d" }

[[gate]]
name = "keep"
cell = "FLOP"
pins = { D = "eco_keep_d", QN = "keep_disabled" }

[[gate]]
name = "keep_n"
cell = "INV"
pins = { A = "keep_disabled", Y = "eco_keep_n" }

# The clear term from clear_valid itself, which a strong driver runs past
# the cones: NAND2 with !keep_disabled for the cone that took clear_valid_n,
# and its inverse through the buffer for the rest
[[gate]]
name = "clear_n"
cell = "NAND2"
pins = { A = "clear_valid", B = "eco_keep_n", Y = "eco_clear_n" }

[[gate]]
name = "clear"
cell = "INV"
pins = { A = "eco_clear_n", Y = "eco_clear_raw" }

[[gate]]
name = "clear_buffer"
cell = "BUF"
pins = { A = "eco_clear_raw", Y = "eco_clear" }

# Where clear_valid enters the nine mask-group cones of the 1.3 decode
[[move]]
from = "clear_valid"
to = "eco_clear"
pins = ["_16699_/A", "_16709_/A1", "_16709_/B1", "_16712_/C", "_16715_/B", "_16716_/C",
        "_16717_/A1", "_16717_/B1", "_16718_/A", "_16719_/A"]

[[move]]
from = "clear_valid_n"
to = "eco_clear_n"
pins = ["_16705_/A1", "_16705_/B1"]
