Floorplan at the smallest outline
=================================

Run F1 asks whether the plan's fallback limit holds: four-high macro walls
flush with one core edge are kept down to a core height of 134.4 um. It took
the synthesized netlist of run P4 and ran the floorplan stage with the row
count fixed at 498 (``RAST_CORE_ROWS=498``, in a flow variant of its own).

The core came out at 89.64 x 134.46 um (height/width 1.5000). Both walls fit,
four macros high and flush with the south core edge::

    Macro walls: west column 4446.9 um2 of cells, 55.13 um wide
    Macro walls: u_depth at 57.186 1.14 65.546 135.54
    Macro walls: u_blend at 78.354 1.14 86.714 135.54

The standard cells and macros then fill 91.3% of the core, and the macro step
stops before placement::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

So the walls fit the smallest outline, but this netlist does not. No
per-region figure exists because nothing was placed. The outline is frozen at
636 rows (core 114.48 x 171.72 um, 56% fill), well above the fallback limit.
