r06: strong clock buffers
=========================

Run r06 starts from r04's placed database with the flow of commit ``2975156``: trial r05c's clock buffers (BUFx12, BUFx16f and BUFx24,
root BUFx24), supply connections after repair, and a global-routing script that gives global routes half of M2.
That script is read at the floorplan, which r06 did not repeat, so its global routing still used the platform's 0.25 on every layer
(M2 resources 948,159, as in r04). The M2 setting takes effect in the next full build and has not been judged yet.

==========================================  ==============================================
figure                                      value
==========================================  ==============================================
SRAM clock lead after the tree, SS          42.9 to 63.1 ps, every pair inside 40 to 80 ps
setup and hold after the tree (flow mode)   +10.75 ps and +9.84 ps, 9,414 hold buffers
global route                                no overflow, M2 34.8%, M4 19.3%
setup and hold after global route           +10.7 ps and +3.8 ps, 154 more hold buffers
==========================================  ==============================================

The tree took more hold buffers than r04's (9,414 against 7,772). Detailed routing of r06 has not been run: with r04's at 40 GB the machine
holds one detailed route at a time. The saved ``5_1_grt.odb`` is the starting point for the next one.
