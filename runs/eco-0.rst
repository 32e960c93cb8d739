Release 1.2 start: route-6 rebuilt and the patched netlist
==========================================================

The ECO starts from route-6 as make rebuilds it. The build of commit e06284d, with the content
stamps of route-6's run, found every stage up to date and redrew only the picture (30 s). The new
final clock check on 6_final.odb with 6_eco.spef gave route-6's figures:

.. code-block:: text

   clock ss: 17050 sinks, insertion delay 294.8 ps, skew 43.5 ps, derated spread 79.3 ps
   clock ss: pass
   clock ff: 17050 sinks, insertion delay 182.3 ps, skew 31.1 ps, derated spread 51.9 ps
   clock ff: pass

Decision path from the configuration bit
----------------------------------------

The basis of the plan's timing estimate is a path report on route-6's final database with its
extraction and the SS libraries alone. The worst path from ``u_csr.cfg_mig_en`` runs to a bank's
tag SRAM write data through a slew buffer and eleven gates:

.. code-block:: text

   Endpoint                              Delay  Delay  Slack
   g_bank[4].u_bank.u_sram_tag.u_macro/wd_in[75] (fakeram7_256x256)  999.3  888.6  110.7 (MET)
   g_bank[4].u_bank.u_sram_tag.u_macro/wd_in[225] (fakeram7_256x256)  999.3  876.3  122.9 (MET)

The same session gave 37.8 ps to ``g_bank[4].u_bank.u_sram_pattern.u_macro/wd_in[63]``, the
layout's own figure for its worst path, against 46.6 ps at sign-off. The configuration bit's flop
drives four loads in route-6, a slew buffer and three repair buffers.

Synthesis of the patched RTL
----------------------------

================================ =========== ===========
Figure                           route-6     patched
================================ =========== ===========
cells                            70,299      70,797
flops                            17,124      17,172
clock gates                      325         325
worst setup slack, synthesis     -131.5 ps   -77.6 ps
================================ =========== ===========

Synthesis takes 30 s at 4 threads. Its slack is that of synthesis's own estimate and is not a
layout figure. The netlist keeps ``g_bank[k].u_bank.mig_allowed`` in every bank, and the new flops
lie behind the gates that the plan names: ``mig_mask`` on ``u_csr.u_apb_clock_gate``,
``cfg_mig_mask`` on ``u_csr.u_core_clock_gate``, and all 21 ``config_hold`` bits on one inferred
gate. The equivalence checker proves the patched synthesis equal to the patched RTL
(``make eco-equiv-synth``: EQUIVALENT, 24 macros compared at their pins).
