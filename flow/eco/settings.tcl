# ---------------------------------------------------------------
# settings.tcl  metal revision ECO of the control top
# ---------------------------------------------------------------

# ===============================================================
# Change
# ===============================================================

# INFO[15:12] reads the metal revision. Its low bit is the only new 1,
# so apb_prdata[12] takes one more term, its old next state ORed with a
# local read of INFO. That term is the register block's reset-free level
# _02925_, the read qualifier _03306_ and the INFO address decode _03337_
# (apb_paddr == 0x004), the nets as the frozen 1.2 database names them.
# Their buffered copies (net1072 and net1573) and the qualifier that the
# read data bits take (_03307_ and net1771) have wires on M4 and M5, and
# would take those masks with them, so the unbuffered nets are used.
set eco_register      {u_apb_regs.apb_prdata[12]$_SDFF_PP0_}
set eco_register_pin  D

# Each cell takes a spare of its master, and its output drives a new net
# eco_NAME. A pin takes a net of the database, register_input (the old
# next state) or the output of a cell above it. The last cell drives the
# register pin.
#                     name           master               output  pins
set eco_cells {
                      {info_read_n   NAND2x1_ASAP7_75t_L  Y       {A _03306_ B _03337_}}
                      {info_read     INVx1_ASAP7_75t_L    Y       {A info_read_n}}
                      {metal_revision AO22x1_ASAP7_75t_L  Y       {A1 register_input A2 register_input B1 _02925_ B2 info_read}}
}

# ===============================================================
# Spares
# ===============================================================

# Spares carry names of the form spare_GROUP_CELL and tie their inputs to
# the group's TIELO net. The nearest free one of each master is taken,
# and none farther than this from the register.
set eco_spare_pattern spare_*
set eco_tie_pattern   spare_*_tie_lo_*
set eco_max_distance  25.0

# ===============================================================
# Routing
# ===============================================================

# The new wires stay on M2 and M3, with M1 to reach the pins, so the
# change takes five masks (M1, V1, M2, V2, M3).
#                     bottom    top
set eco_routing_layers {M2      M3}
set eco_drt_iterations 64
