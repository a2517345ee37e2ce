Skew between the clock pins in the functional constraints.

Paths between core_clk and axi_clk carry the 80 ps that the chip's clock tree
allows between the two pins, on top of the uncertainty, both ways.

--- a/constraints/falcon_foe_func.sdc
+++ b/constraints/falcon_foe_func.sdc
@@ -17,6 +17,14 @@
 set_clock_uncertainty -setup 28 [all_clocks]
 set_clock_uncertainty -hold 8 [all_clocks]
 
+# The chip clocks core_clk and axi_aclk from one tree that holds its skew
+# within 80 ps, and the two pins are two of its sinks. Paths between the
+# clocks carry that skew on top of the uncertainty, either way.
+set_clock_uncertainty -setup 108 -from [get_clocks core_clk] -to [get_clocks axi_clk]
+set_clock_uncertainty -setup 108 -from [get_clocks axi_clk] -to [get_clocks core_clk]
+set_clock_uncertainty -hold 88 -from [get_clocks core_clk] -to [get_clocks axi_clk]
+set_clock_uncertainty -hold 88 -from [get_clocks axi_clk] -to [get_clocks core_clk]
+
 # ------------------------------------------------------------------------------
 # Mode
 # ------------------------------------------------------------------------------
