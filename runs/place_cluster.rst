Cluster placement
=================

The first placement ran while parts of the cluster RTL were still stubs, and reached WNS -137.5 ps (TNS -1,895.8 ps) at 54.9% utilization. Its paths were inside the unfinished units, so it decided nothing but the floorplan: the microcode SRAM column on the west edge, the four 256x64 macros in back-to-back pairs along the north edge, the two result SRAMs at the south-east corner and the pins on the east edge. The floorplan check passed on it.

With the full RTL the outline follows the synthesized area after the scan swap (3,390.9 um2 of cells and 4,915.7 um2 of SRAM at 54%), a core of 132.19 x 116.64 um. Placement then gave::

  [INFO FLW-0001] scan: 2541 flops swapped to SDFH
  [INFO FLW-0003] scan: 2559 flops in 8 chains of 320, 320, 320, 320, 320, 320, 320, 319
  [INFO FLW-0020] place: WNS 6.6 ps, TNS 0.0 ps (setup, slow corner)
  [INFO FLW-0021] place: utilization 55.2%

The worst path starts at the ``rst_n`` port, which carries 750 ps of budget outside the partition and fans out to about 2,500 flops inside it (an input buffer, two fan-out buffers and four gates, arriving at 1,167.7 ps against 1,174.3 ps required). The worst register-to-register path is the one-cycle loop from the uIR select through the operand select and a 32-bit add into ``u_alu0.result``, with +55.9 ps.

Hold at the fast corner is -7.7 ps at the microcode SRAM ``wd_in`` pins with ideal clocks, before any hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first RTL
     - full RTL
   * - WNS
     - -137.5 ps
     - +6.6 ps
   * - TNS
     - -1,895.8 ps
     - 0
   * - utilization
     - 54.9%
     - 55.2%

Not checked here: clock tree, routing and hold repair, which come with the next stage.
