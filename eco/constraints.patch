ECO revision constraints: hold uncertainty 10 ps on both clocks, data
transition 90 ps. Applied with patch -p1 to a copy of constraints/.

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -9,7 +9,7 @@
 
 create_clock -name clk_core -period 1000 [get_ports clk_core]
 set_clock_uncertainty -setup 30 [get_clocks clk_core]
-set_clock_uncertainty -hold 5 [get_clocks clk_core]
+set_clock_uncertainty -hold 10 [get_clocks clk_core]
 
 # Ideal before clock tree synthesis, propagated once the flow sets the flag.
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
@@ -78,5 +78,5 @@
 # Design rules
 # ----------------------------------------------------------------------------
 
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 set_max_transition -clock_path 80 [all_clocks]
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -9,7 +9,7 @@
 
 create_clock -name scan_clk -period 10000 [get_ports clk_core]
 set_clock_uncertainty -setup 30 [get_clocks scan_clk]
-set_clock_uncertainty -hold 5 [get_clocks scan_clk]
+set_clock_uncertainty -hold 10 [get_clocks scan_clk]
 
 # Ideal before clock tree synthesis, propagated once the flow sets the flag.
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
@@ -76,5 +76,5 @@
 # Design rules
 # ----------------------------------------------------------------------------
 
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 set_max_transition -clock_path 80 [all_clocks]
