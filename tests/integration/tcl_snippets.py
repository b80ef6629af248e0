"""Tcl shared by the OpenROAD-side tests."""

# every macro's box and signal pin boxes, in DBU, as JSON objects in the list `macros`; needs `block`
MACROS = r"""
set macros {}
foreach inst [$block getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pins [isonzo::jlist [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]
    }
    lappend macros [isonzo::jobject name [isonzo::jstr [$inst getName]] \
        box [isonzo::jlist [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] pins [isonzo::jlist $pins]]
}
"""
