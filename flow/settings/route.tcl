# Routing settings

# Clock nets above the leaves route on M4 to M7, whose wires have a third to
# a half of the resistance of M2 and M3, as the tree was priced. Leaf nets
# reach their registers on every signal layer. M4 is in the range because
# M6 is otherwise the only horizontal trunk layer and also carries the power
# straps; the roots of the row cache's gated clocks overflowed it.
set clock_trunk_layers M4-M7

# Share of each layer's tracks that global routing keeps back for pin
# access and for the detailed router's detours. M6 keeps back less: it has
# no cell pins to reach, and it is the only horizontal layer above the
# macros, so every wire that crosses the tile buffer between its channels
# takes it, and the edges at the macros' pin columns ran over by one track.
# M2 keeps back as much as M3 to M5. Where an M5 strap's stacks close M3
# tracks, short nets cross the strap column on M2, and at 30% its edges
# there ran over by one track in every relief round (run record r25).
set layer_adjustments {
    M2 0.25
    M3 0.25
    M4 0.25
    M5 0.25
    M6 0.15
    M7 0.25
}

# An M5 strap closer than the reach to a macro's pin column gets a blockage
# over the gap. The blockage starts where the macro's M4 supply stripes end,
# that much inside the pins, and stops a spacing short of the strap, which
# the router's checker would otherwise count as a short. All in um.
set pin_strap_reach 0.3
set pin_stripe_gap 0.024
set strap_clearance 0.024

# Relief after repair: the cells within this reach (um, two gcells) of each
# gcell edge still over capacity get this many sites of padding a side, are
# legalized again, and the design is routed again, for at most this many
# rounds. Routing must end with no edge over capacity. Padding stays on a
# cell once given, so each round spreads the cells round a lasting edge
# further. Run record r09 needed all of its three rounds (2, 2, then 0
# edges), so the limit is six: a later netlist gets three more before the
# stage stops with the count.
set relief_reach 1.14
set relief_padding 2
set relief_rounds 6

# Repair on global routes: the same margins as after the tree, since the
# routes are near what detailed routing will make.
set route_setup_margin 10
set route_hold_margin 15

# extraction rules of the kit, one set for every corner
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Fill: decap and filler cells in each threshold flavour, since the filler
# placer matches a gap's implant to its neighbours. Filler cells alone took
# 455,000 instances against 89,000 with the decaps. Decap cells carry M1
# shapes of their own, so the finish stage checks the routing again after
# the fill.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# ECO on the routed design, on extracted wires: small margins, since the
# ECO's own routes change little of what was extracted.
set eco_setup_margin 5
set eco_hold_margin 5
