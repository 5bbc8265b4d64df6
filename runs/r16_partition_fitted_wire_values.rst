Partition placement on the fitted wire values (p21a to p21c)
============================================================

Commit ``8f02b91``; a new machine, with the build folder gone, so the
partition was built again from synthesis (``make THREADS=12``).

Change
------

Placement now reads each level's fitted layer values
(``flow/<level>/layer_rc.tcl``, from partition p20c and engine e27), and
the signal estimate used by ``estimate_parasitics -placement`` is the
average of the fitted M2 to M5. A scratch OpenROAD session gave
0.0245 kohm/um and 0.206 fF/um, against the platform's 0.0323 kohm/um and
0.173 fF/um. Until now only the global route's estimate used the layer values.

Figures (flow's own reports, SS for setup)
------------------------------------------

.. code-block:: text

   p21a  FIGURE place wns_ps -0.1 tns_ps -0.1            94,536 cells
   p21b  FIGURE cts_tree wns_ps -66.7 hold_SS_ps -65.0   (before repair)
   p21b  FIGURE cts wns_ps -6.6 hold_SS_ps -27.6 hold_FF_ps -21.2
         port_clock_ps mean 411.2 low -14.8 high 30.4    5,145 hold buffers
   p21c  FIGURE grt_routed wns_ps -314.1                 (before repair)
   p21c  FIGURE grt overflow 190
   p21c  FIGURE grt wns_ps -56.8 tns_ps -236.5 hold_SS_ps -39.1 hold_FF_ps -25.5

Against p20b, whose global route estimated on the platform's values
(293 overflows, -72.3 ps, TNS -6.63 ns, reading about 55 ps better than
the extraction, run record r14): fewer overflows, and a smaller setup
miss, now estimated with values that match the extraction. The worst
setup path still runs from a west link input (``west_in_data[65]``) into
``u_west/west_out_data[60]``.

Hold left after the global route's repair
-----------------------------------------

Every endpoint left is a service input's first register:

.. code-block:: text

   rst_n (in)            359.3   input external delay at the mean arrival 357.5
   input9432/Y (BUFx4f, 17 loads, 27.6 fF)    396.7
   pipeline_rst_n/D      403.8   clock at the register 433.5 + 8.0 uncertainty
                                  slack -39.1 (SS)
   bist_en -> u_mbist/test_read            -12.3
   ctl_decode -> u_sequencer/shift_active   -9.8
   ctl_shift -> u_sequencer/issue_request   -6.3

The repair leaves them. The registers are clocked up to 76 ps after the
mean arrival that the port delays count from. Sign-off's hold misses on
``bist_en`` (p20s) are of this kind. No fix was written.

Placement picture
-----------------

``runs/ldpc_part_place_p21a.png`` (cells coloured by unit). ``u_west``
lies along the west edge beside the memory column. ``u_east`` lies in the
middle of the core, with only its port registers on the east edge.

Decision
--------

The fitted values stay from placement on. The detailed route was stopped
after 8 minutes, since at about 2 hours it could not be finished and
signed off in this pass. The partition's sign-off figures are still those
of p20s.
