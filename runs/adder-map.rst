Adder mapping
=============

The first synthesis of the full block at 8 lanes used Yosys's default adder
mapping. Every wide sum became a ripple-carry chain, and the 40-bit estimator
sums missed the 909 ps period by about 500 ps at the floorplan.

::

    tns max -108653.80
    wns max -516.43

We changed synthesis to Kogge-Stone carries and Booth multipliers
(``synth -booth -extra-map +/choices/kogge-stone.v``), ahead of the
delay-driven ABC mapping. On the same RTL this took the floorplan WNS from
-516 ps to -108 ps and TNS from -108.7 ns to -3.4 ns, with slightly less cell
area. The placed run on that netlist (p2) reached -4.2 ps WNS after repair,
with 68,591 cells at 53.1% utilization. The remaining misses were in the
estimator and led to its carry-save rework. Hold, the clock tree and routing
were not run on these netlists.
