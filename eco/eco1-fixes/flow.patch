diff --git a/flow/eco/eco_place.tcl b/flow/eco/eco_place.tcl
index 845be17..199e4c8 100644
--- a/flow/eco/eco_place.tcl
+++ b/flow/eco/eco_place.tcl
@@ -4,6 +4,7 @@
 # ECO_REPORT_DIR.
 
 source [file join [file dirname [info script]] eco_load.tcl]
+source [file join [file dirname [info script]] eco_density.tcl]
 eco_load $::env(ECO_START)
 set block [ord::get_db_block]
 set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
@@ -291,6 +292,10 @@ detailed_placement
 foreach inst $held {
   $inst setPlacementStatus PLACED
 }
+# With ECO_BIN_CAP, no bin ends over that share through the new cells.
+if {[env_var_exists_and_non_empty ECO_BIN_CAP]} {
+  eco_relieve_bins $new_ids $::env(ECO_BIN_CAP) $::env(ECO_BIN_UM)
+}
 check_placement -verbose
 
 set moved {}
diff --git a/flow/eco/eco_repair.tcl b/flow/eco/eco_repair.tcl
index 5e2caf3..c18db80 100644
--- a/flow/eco/eco_repair.tcl
+++ b/flow/eco/eco_repair.tcl
@@ -8,6 +8,7 @@
 # ECO_REPORT_DIR.
 
 source [file join [file dirname [info script]] eco_load.tcl]
+source [file join [file dirname [info script]] eco_density.tcl]
 eco_load $::env(ECO_START)
 set block [ord::get_db_block]
 set report_dir $::env(ECO_REPORT_DIR)
@@ -22,14 +23,30 @@ foreach name [eco_read_lines $::env(ECO_CHANGED_NETS)] {
   dict set open_nets $name 1
 }
 
-# what the repair may not touch
+# What the repair may not touch: every cell and net of the start, or with
+# ECO_REPAIR_LOGIC only the registers, clock gates and clock tree, so that
+# the logic of the start may be sized and its nets buffered where the new
+# cells' paths run through it (at the top, whose edit is large).
+proc eco_holds_clock {inst} {
+  set master [$inst getMaster]
+  if {[$master isSequential] || [$master isBlock] || [string match clkbuf_* [$inst getName]]} {
+    return 1
+  }
+  foreach iterm [$inst getITerms] {
+    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
+      return 1
+    }
+  }
+  return 0
+}
 set held_insts {}
 set masters_before [dict create]
 set places_before [dict create]
 foreach inst [$block getInsts] {
   dict set masters_before [$inst getName] [[$inst getMaster] getName]
   dict set places_before [$inst getName] [$inst getLocation]
-  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
+  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]
+      && (![env_var_equals ECO_REPAIR_LOGIC 1] || [eco_holds_clock $inst])} {
     $inst setDoNotTouch 1
     lappend held_insts $inst
   }
@@ -41,7 +58,8 @@ foreach net [$block getNets] {
     continue
   }
   dict set pins_before [$net getName] [eco_net_pins $net]
-  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
+  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]
+      && (![env_var_equals ECO_REPAIR_LOGIC 1] || [$net getSigType] eq "CLOCK")} {
     $net setDoNotTouch 1
     lappend held_nets $net
   }
@@ -57,6 +75,13 @@ repair_design_helper
 # own quicker extraction, and on the first patch of the top a path through the
 # new cells that it left at +1.6 ps read -0.2 ps in the final timing. Only the
 # new cells can take the margin, since all others are held.
+# With ECO_AREA_PER_PERIOD the repair spends more area for each step of
+# slack than the level's own repairs do: only the new cells can be sized, and
+# at the level's setting it stopped hundreds of picoseconds short on the
+# top's edit.
+if {[env_var_exists_and_non_empty ECO_AREA_PER_PERIOD]} {
+  set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD) -effort high -close_reachable 1
+}
 repair_timing_helper -setup -skip_cell_moves -setup_margin 20
 
 foreach inst $held_insts {
@@ -90,6 +115,17 @@ detailed_placement
 foreach inst $locked {
   $inst setPlacementStatus PLACED
 }
+# With ECO_BIN_CAP, no bin ends over that share through the new cells and
+# the repair's.
+if {[env_var_exists_and_non_empty ECO_BIN_CAP]} {
+  set movable [dict create]
+  foreach inst [$block getInsts] {
+    if {![dict exists $masters_before [$inst getName]] || [dict exists $new_cells [$inst getName]]} {
+      dict set movable [$inst getId] 1
+    }
+  }
+  eco_relieve_bins $movable $::env(ECO_BIN_CAP) $::env(ECO_BIN_UM)
+}
 check_placement -verbose
 
 # nets whose pins changed lose their wires
diff --git a/tools/eco.mk b/tools/eco.mk
index df7bd87..187ee30 100644
--- a/tools/eco.mk
+++ b/tools/eco.mk
@@ -222,7 +222,7 @@ eco1_session = $(4) /usr/bin/time -f "$(3) $(1): %e s, %M kB peak" -o $(call eco
   || { grep -E "ERROR|Error" $(call eco1_dir,$(1))/$(3).log | tail -20; exit 1; }; \
   cat $(call eco1_dir,$(1))/$(3).time
 
-ECO1_COMMON_SCRIPTS := $(PROJECT_ROOT)/flow/eco/eco_load.tcl
+ECO1_COMMON_SCRIPTS := $(PROJECT_ROOT)/flow/eco/eco_load.tcl $(PROJECT_ROOT)/flow/eco/eco_density.tcl
 eco1_level_inputs = $(call orfs_config,$(1)) $(call design_sdc,$(1)) $(ECO1_COMMON_SCRIPTS) $(ECO1_VIEW_INPUTS_$(1))
 
 # The work folder of the ECO holds the level's floorplan settings, which the
@@ -234,7 +234,18 @@ $(addprefix eco1-setup-,$(ECO1_LEVELS)): eco1-setup-%: final-%
 
 eco1-setup-ftl_quad: eco1-views-$(PARTITION)
 
-# edit and placement, from the level's final database
+# edit and placement, from the level's final database. At the top no bin of
+# 5.4 um ends over 80% of cells through the ECO's placement and repair
+# (flow/eco/eco_density.tcl), since the edit's cells gather in the lookup.
+ECO1_BIN_CAP_ftl_channel :=
+ECO1_BIN_CAP_ftl_quad := 0.80
+ECO1_BIN_UM := 5.4
+ECO1_AREA_PER_PERIOD_ftl_channel :=
+ECO1_AREA_PER_PERIOD_ftl_quad := 20
+ECO1_REPAIR_LOGIC_ftl_channel :=
+ECO1_REPAIR_LOGIC_ftl_quad := 1
+eco1_density_env = ECO_BIN_CAP=$(ECO1_BIN_CAP_$(1)) ECO_BIN_UM=$(ECO1_BIN_UM) ECO_AREA_PER_PERIOD=$(ECO1_AREA_PER_PERIOD_$(1)) \
+  ECO_REPAIR_LOGIC=$(ECO1_REPAIR_LOGIC_$(1))
 .PHONY: $(addprefix eco1-place-,$(ECO1_LEVELS)) $(addprefix eco1-place-run-,$(ECO1_LEVELS))
 $(foreach level,$(ECO1_LEVELS),$(eval eco1-place-$(level): eco1-setup-$(level) $(call eco1_edit_dep,$(level))))
 $(addprefix eco1-place-,$(ECO1_LEVELS)): eco1-place-%:
@@ -245,8 +256,8 @@ $(addprefix eco1-place-run-,$(ECO1_LEVELS)): eco1-place-run-%:
 	rm -rf $(call eco1_dir,$*)/place $(call eco1_dir,$*)/[1234]_*.odb && mkdir -p $(call eco1_dir,$*)/place
 	$(call eco1_session,$*,eco_place.tcl,eco1_place,ECO_START=$(call final_dir,$*)/$*.odb \
 	  ECO_EDIT=$(ECO1_EDIT_DIR_$*)/edit.tcl ECO_NEW_CELLS=$(ECO1_EDIT_DIR_$*)/new_cells.txt \
-	  ECO_OUT=$(call eco1_dir,$*)/1_place.odb ECO_REPORT_DIR=$(call eco1_dir,$*)/place)
-	@grep -h "FLW-110[148]" $(call eco1_dir,$*)/eco1_place.log
+	  $(call eco1_density_env,$*) ECO_OUT=$(call eco1_dir,$*)/1_place.odb ECO_REPORT_DIR=$(call eco1_dir,$*)/place)
+	@grep -h "FLW-11\(0[148]\|18\)" $(call eco1_dir,$*)/eco1_place.log
 	@cat $(call eco1_dir,$*)/place/clock_leaves.txt
 
 # Repair of the new logic on global-route estimates, every cell of the start
@@ -260,8 +271,8 @@ $(addprefix eco1-repair-run-,$(ECO1_LEVELS)): eco1-repair-run-%:
 	rm -rf $(call eco1_dir,$*)/repair $(call eco1_dir,$*)/[234]_*.odb && mkdir -p $(call eco1_dir,$*)/repair
 	$(call eco1_session,$*,eco_repair.tcl,eco1_repair,ECO_START=$(call eco1_dir,$*)/1_place.odb \
 	  ECO_NEW_CELLS=$(call eco1_dir,$*)/place/new_cells.txt ECO_CHANGED_NETS=$(call eco1_dir,$*)/place/changed_nets.txt \
-	  ECO_OUT=$(call eco1_dir,$*)/2_repair.odb ECO_REPORT_DIR=$(call eco1_dir,$*)/repair)
-	@grep -h "FLW-1115" $(call eco1_dir,$*)/eco1_repair.log
+	  $(call eco1_density_env,$*) ECO_OUT=$(call eco1_dir,$*)/2_repair.odb ECO_REPORT_DIR=$(call eco1_dir,$*)/repair)
+	@grep -h "FLW-111[58]" $(call eco1_dir,$*)/eco1_repair.log
 
 # The top's hook after detailed routing sizes clock leaf drivers on their
 # routed slew; the partition's ECO borrows that step (flow/eco/eco_route.tcl).
diff --git a/tools/eco_plan.py b/tools/eco_plan.py
index 331a99f..bb19831 100644
--- a/tools/eco_plan.py
+++ b/tools/eco_plan.py
@@ -1301,6 +1301,9 @@ def main():
     for inst, pin, old, net in moves + scan_edits:
         lost.append(old)
 
+    # Port buffers stay: a cell that drives a port, or a one-input cell on
+    # an input port. A gate that reads an unbuffered input port (test_mode)
+    # among others goes like any other once nothing reads it.
     def removable(inst):
         if inst in removed or inst == "port":
             return False
@@ -1309,12 +1312,14 @@ def main():
             return False
         if routed.dont_touch.get(inst):
             return False
+        inputs = [p for p, n in routed.insts[inst].items()
+                  if n is not None and routed.pin_direction(routed.masters[inst], p) == "input"]
         for pin, net in routed.insts[inst].items():
             if net is None:
                 continue
             if routed.net_type.get(net) == "CLOCK":
                 return False
-            if net in port_nets:
+            if net in port_nets and (pin not in inputs or len(inputs) == 1):
                 return False
         return True
 
diff --git a/flow/eco/eco_density.tcl b/flow/eco/eco_density.tcl
new file mode 100644
index 0000000..a75231c
--- /dev/null
+++ b/flow/eco/eco_density.tcl
@@ -0,0 +1,99 @@
+# Local density of an ECO's legalization. The legalizer puts each movable
+# cell on the nearest free sites, and where an edit's cells all connect into
+# one area it fills every gap there. eco_relieve_bins takes the movable
+# cells out of each bin whose cell area is over the cap, largest first, until
+# the bin is at the cap, blocks the bin, legalizes those cells again (every
+# other cell locked) and repeats, so that no bin ends over the cap through
+# the movable cells. Bins already over the cap without them keep their cells
+# and get none.
+#
+# movable: dict of instance id to 1 for the cells that may move
+# cap: the largest share of a bin that cells may cover
+# bin_um: the side of a bin in microns
+
+proc eco_bin_key {inst bin} {
+  set box [$inst getBBox]
+  set x [expr {([$box xMin] + [$box xMax]) / 2}]
+  set y [expr {([$box yMin] + [$box yMax]) / 2}]
+  return [list [expr {$x / $bin}] [expr {$y / $bin}]]
+}
+
+proc eco_cell_area {inst} {
+  set master [$inst getMaster]
+  expr {double([$master getWidth]) * [$master getHeight]}
+}
+
+proc eco_relieve_bins {movable cap bin_um} {
+  set block [ord::get_db_block]
+  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
+  set bin [expr {int(round($bin_um * $dbu))}]
+  set bin_area [expr {double($bin) * $bin}]
+  set core [$block getCoreArea]
+  set blocked {}
+  set moved_total 0
+  for {set round 0} {$round < 6} {incr round} {
+    # cell area of each bin, and the movable cells in it
+    set used [dict create]
+    set cells [dict create]
+    foreach inst [$block getInsts] {
+      if {![$inst isPlaced] || [[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
+        continue
+      }
+      set key [eco_bin_key $inst $bin]
+      if {![dict exists $used $key]} {
+        dict set used $key 0.0
+      }
+      dict set used $key [expr {[dict get $used $key] + [eco_cell_area $inst]}]
+      if {[dict exists $movable [$inst getId]]} {
+        dict lappend cells $key $inst
+      }
+    }
+    set out {}
+    dict for {key insts} $cells {
+      set excess [expr {[dict get $used $key] - $cap * $bin_area}]
+      if {$excess <= 0} {
+        continue
+      }
+      foreach inst [lsort -command {apply {{a b} {expr {[eco_cell_area $b] > [eco_cell_area $a] ? 1 : -1}}}} $insts] {
+        if {$excess <= 0} {
+          break
+        }
+        lappend out $inst
+        set excess [expr {$excess - [eco_cell_area $inst]}]
+      }
+      lassign $key bx by
+      set x0 [expr {int(max($bx * $bin, [$core xMin]))}]
+      set y0 [expr {int(max($by * $bin, [$core yMin]))}]
+      set x1 [expr {int(min(($bx + 1) * $bin, [$core xMax]))}]
+      set y1 [expr {int(min(($by + 1) * $bin, [$core yMax]))}]
+      if {$x1 > $x0 && $y1 > $y0} {
+        lappend blocked [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
+      }
+    }
+    if {[llength $out] == 0} {
+      break
+    }
+    incr moved_total [llength $out]
+    # only the cells taken out move; every other cell is locked
+    set held {}
+    set out_ids [dict create]
+    foreach inst $out {
+      dict set out_ids [$inst getId] 1
+    }
+    foreach inst [$block getInsts] {
+      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $out_ids [$inst getId]]} {
+        $inst setPlacementStatus LOCKED
+        lappend held $inst
+      }
+    }
+    detailed_placement
+    foreach inst $held {
+      $inst setPlacementStatus PLACED
+    }
+  }
+  foreach blockage $blocked {
+    odb::dbBlockage_destroy $blockage
+  }
+  utl::info FLW 1118 "density: $moved_total cell moves out of bins over [format %.0f [expr {$cap * 100}]]% of [format %.2f $bin_um] um, [llength $blocked] bins blocked for it"
+  return $moved_total
+}
