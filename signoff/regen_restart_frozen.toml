# The ECO starts from release 2.0's final database. A metal-only change keeps
# the base layers, pins and outline.
[frozen]
start  = "build/flow/results/ihp-sg13g2/regen/eco/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 2.1 is made in the metal and via layers alone, on spare cells that release 2.0 placed"
