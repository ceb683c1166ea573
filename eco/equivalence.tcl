# Frozen against patched synthesis, both cut at their registers and macros
yosys -import

# Logic cells with their functions
foreach lib $::env(EQUIV_LIBS) {
    read_liberty $lib
}

read_verilog -icells $::env(EQUIV_GOLD) $::env(EQUIV_GATE)
hierarchy -check
flatten gold gate

# Only ports may pair. The numbered names of the two syntheses coincide by
# chance, so every other wire and every cell is hidden.
yosys rename -hide gold/w:* gold/i:* gold/o:* %u %d
yosys rename -hide gate/w:* gate/i:* gate/o:* %u %d
yosys rename -hide gold/t:* gate/t:*

equiv_make gold gate equiv

# Structural hashing first, then SAT on what is left
opt_merge equiv/* equiv/t:\$equiv %d
opt_clean equiv
equiv_simple equiv
equiv_status equiv
