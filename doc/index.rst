#########
Putty-RBT
#########

Putty-RBT is the render-barrier and surface-state tracker of one die in a
four-die graphics processor, a flat ASAP7 block at 850 MHz. Its documents are
listed below.

=============================  ===============================================
Document                       Content
=============================  ===============================================
Putty-RBT specification        design specification, with units, pipeline,
                               epoch protocol, memories, clocks, resets, test,
                               floorplan, power grid, clock tree and sizing
Putty-RBT interface            ports, formats, handshakes, surface states,
                               epochs, throughput, registers, resets and
                               outcomes where requests meet
Putty-RBT integration notes    package, clock, reset, test and hand-off notes
                               for chip integration
Putty-RBT pin order            every pin with its direction, interface, edge,
                               layer, position and budget
Putty-RBT virus IR report      power, bumps, static drop per rail with maps,
                               worst points and the hot spot under the power
                               virus
Putty-RBT design review        review findings with their fixes and the runs
                               that cover them
Putty-RBT protocol models      Murphi models of the epoch protocol and the
                               table pipeline, what they check and their
                               results
=============================  ===============================================
