RTL freeze
==========

The first full pass took both levels to GDS and through the whole sign-off
run. It called for one last RTL change, the AXI front end's reset and request
clearing, found by the four-state run of the synthesized top (record "Top
clock tree, routing and sign-off"). The RTL is frozen as it stands at commit
943ac8a, and the outline with it:

=========  ===========================  ===========================
Level      Die (µm)                     Core (µm)
=========  ===========================  ===========================
kse_tile   55.404 × 80.190              53.244 × 78.030
kse_top    553.932 × 192.780            553.932 × 192.780
=========  ===========================  ===========================

The tile's core comes from 2,485 µm² of cells at 60% and the plan's aspect,
the top's die from the tile's abstract, the 6.372 µm channels, the caps and
the 32.4 µm spine band, as the specification derives them ("Floorplan").

From here on an RTL change needs a reason from a report, a review or a
failing test, and the outline is held to these figures.
