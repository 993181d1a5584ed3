# FILL

# The placer fills each gap with cells of its neighbours' implant (LVTN, RVTN or SLVTN), so every
# filler and decap of the settings goes in once for each threshold flavour.
set fillers {}
foreach master $fill_masters {
    foreach flavour {L R SL} {
        lappend fillers [regsub {_L$} $master _$flavour]
    }
}
filler_placement $fillers
