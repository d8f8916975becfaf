Top placement
=============

The top is placed on an abstract of the placed cluster (LEF from ``write_abstract_lef`` and one Liberty view per corner, each written in an OpenROAD session of its own from an SDC without ``set_driving_cell``).

Abstract pins
-------------

The first top floorplan left 193 of the 208 cluster pins unconnected. ``write_abstract_lef`` and ``write_timing_model`` escape the bus bits (``host_addr\[3\]``), so the top netlist's bus pins did not match. ``flow/common/abstract_buses.py`` now unescapes the LEF and writes Liberty bus groups, after which every pin connects.

Scan enable tree
----------------

The first placement reached::

  [INFO FLW-0020] place: WNS -3985.1 ps, TNS -13629.8 ps (setup, slow corner)

The failing paths all ran through ``scan_en``, whose net had slews near 24 ns. The functional SDC holds ``scan_en`` at 0 by case analysis, and ``buffer_ports`` and ``repair_design`` pass over nets held constant, so its tree was never buffered. The place scripts now lift the case analysis while that tree is repaired and hold it again for timing.

Repair after legalization
-------------------------

The next run reached WNS -44.9 ps (TNS -68.7 ps). The worst path went from ``u_axi_slave.burst_write`` through the write-data lane select (about eight buffers across the spine) into the SEC-DED encoder and ``u_param_store.macro_wdata``. Legalization had moved cells beside the store SRAMs after timing repair. A second ``repair_timing`` on the legal placement, followed by detailed placement, gave::

  [INFO FLW-0020] place: WNS 6.9 ps, TNS 0.0 ps (setup, slow corner)
  [INFO FLW-0021] place: utilization 81.1%

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
   * - scan enable tree unrepaired
     - -3,985.1 ps
     - -13,629.8 ps
   * - one repair
     - -44.9 ps
     - -68.7 ps
   * - repair on the legal placement
     - +6.9 ps
     - 0

The worst path now starts at ``u_axi_slave.burst_len[4]`` and runs through the burst range and owner check (19 gates and 5 buffers, all inside ``pcc_axi_slave``). Ten slew violations remain, up to 44.6 ps over the limit. Every top figure rests on the placed cluster's abstract, with a clock-pin latency estimate of 379 ps, and on the typical-only SRAM views, so it is an estimate.
