First placements of the full design
===================================

Both runs took the full RTL at ``WAYPOINT_DEPTH`` 4 through synthesis,
scan replacement, the L-shaped floorplan, the power grid, timing-driven
global placement, repair and detailed placement (``make place``), and timed
each mode at the slow corner with ideal clocks.

place-1
-------

Timing of the live mode::

  u_stream[3].u_cache.u_data.u_macro/A_ADDR[3]   8.51   8.92   -0.41 (VIOLATED)
  u_stream[2].u_cache.miss_line[25]/D            7.86   8.09   -0.24 (VIOLATED)
  live_ready (output)                            5.22   5.43   -0.21 (VIOLATED)
  u_register_port.reg_rdata[31]/D                7.40   7.44   -0.04 (VIOLATED)

The walker paths of tile 3 were long because the east tile pair sat at the
north edge of the east arm, which squeezed the mouth of tile 3's channel to
64 um between the pair and the byte queue. The global route estimate
overflowed 1,307 edges there. Repair had also strung chains of single-load
buffers onto some paths, and tied inputs shared tie cells, which left 1,352
slew violations.

place-2
-------

The east pair now stands 40 um below the byte queue and reaches below the
notch line, which the plan allows. Chains of repair buffers are removed
after timing repair, and tie cells are split to one per tied pin before
global placement::

  live_ready (output)                            -0.14 (VIOLATED)
  u_register_port.reg_rdata[*]/D                 +0.013
  walker pc -> slot_second, head_value, miss_line +0.03 to +0.07

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Live cclk WNS (ns)
     - -0.413
     - -0.140
   * - Live TNS (ns)
     - -3.00
     - -0.14
   * - hclk WNS (ns)
     - -0.035
     - +0.013
   * - Replay cclk WNS (ns)
     - +1.063
     - +1.096
   * - Shift sclk WNS (ns)
     - -0.013
     - +1.442
   * - Global route overflow
     - not measured
     - 0
   * - Utilization over the L
     - 54.9%
     - 55.7%

The last violator, ``live_ready``, was launched by the falling-edge live
synchronizer of the clock switch through an AND gate, which leaves half a
cycle less the 3.0 ns output budget. The clock tree could not help, since
those registers are port registers and are clocked at the common target
insertion. Commit f6eb90f makes it a plain register output that the live
gate enable clears asynchronously.

place-3
-------

The ``make ci`` run of a clean clone at f6eb90f placed that RTL, and its
placement was then timed in every mode::

  live cclk setup 0.017
  live hclk setup 0.055
  replay cclk setup 1.493
  shift sclk setup 1.872

Every clock now meets setup at placement with ideal clocks. The worst live
paths are walker 3's window and miss line registers at +0.02 to +0.03 ns.
Hold, at -0.49 ns, is still unrepaired, and a clock tree has not been built
on this database. One SRAM input slew of
0.62 ns against its 0.60 ns limit remains, on tile 3's data SRAM
``A_WEN``. Hold was not repaired at this stage.
