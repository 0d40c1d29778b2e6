First synthesis
===============

Both levels were synthesized by ``make synth-slice`` and ``make synth-top`` (Yosys with
``read_slang``, the SS 0.63 V 100 C views, ABC's speed script at a 937 ps target, no adder map,
every flop mapped to ``DFFHQNx1``). ``OUT_CHANNELS`` is 4. The slice keeps its five units as
modules; the top reads the slice as a blackbox and is flattened except for its synchronizers.

Slice
-----

Cells are counted by ``stat`` on ``build/dcn_slice/1_synth.v`` and include macros and clock gates.

==============================  ========  =======  ======  ===========  =====
run                             cells     flops    ICG     macros       SLVT
==============================  ========  =======  ======  ===========  =====
slice-synth-1 (LVT, RVT, SLVT)  25,101    2,989    19      9            28.9%
slice-synth-2 (LVT, RVT)        24,925    2,957    19      9            0%
==============================  ========  =======  ======  ===========  =====

By unit in slice-synth-2: ``dcn_mac_array`` 13,109, ``dcn_interpolate`` 4,769,
``dcn_vector_store`` 2,987, ``dcn_window`` 2,702, ``dcn_weights`` 919, the rest is the input
register and tap delay lines. slice-synth-1 came from an earlier revision of the interpolator
and MAC array. Mapping to all three flavours gave 28.9% SLVT on that revision and 36.9% on the
next, above the 32% ceiling, so synthesis maps to LVT and RVT only and leaves SLVT to the
timing repair in placement (slice-place-4 ends at 0.4% SLVT). ``FAx1``, ``HAxp5`` and
``MAJx2``/``MAJIxp5`` cells make up 1,682 of the slice's cells.

Top
---

=============================  ========  =======  =====================================
run                            cells     flops    notes
=============================  ========  =======  =====================================
top-synth-1, flat              39,855    5,163    includes 4 slice blocks and 2 macros
top-synth-1, every unit kept   43,243    5,163    same RTL, used only to count by unit
=============================  ========  =======  =====================================

The flat count leaves 39,849 standard cells of the top's own, against the 17,000 planned. By unit
(every unit kept): ``dcn_requantize`` 17,143, ``dcn_sort9`` 4,601, ``dcn_modulate`` 3,698,
``dcn_ahb_regs`` 2,441, ``dcn_slice_sum`` 2,317, ``dcn_partial_sum`` 2,223, ``dcn_feature_in``
2,010, ``dcn_tap_accumulate`` 1,804, ``dcn_quantize`` 1,726, ``dcn_tag_cache`` 1,601,
``dcn_tap_issue`` 1,524, ``dcn_config_cdc`` 1,009, ``dcn_descriptor_in`` 941,
``dcn_result_out`` 154. The four parallel 32 x 16 requantizing multipliers with their 48-bit
adders and shifters are 40% of the top.

With four slices the design holds about 4 x 24,925 + 39,849 = 139,500 cells before placement,
against the 129,000 planned. The slice is 11% under its estimate and the top 134% over it.
