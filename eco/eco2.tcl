# ECO 2: WRITE_REFUSED (IRQ_STATUS bit 5) and its enable in spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up a net or instance of release 3.1's netlist, and stop if it is gone
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

# Net on a pin, checked against the master that the tap expects
proc pin_net {inst_name pin master_pattern} {
  set inst [inst_named $inst_name]
  set master [[$inst getMaster] getName]
  if {![string match $master_pattern $master]} {
    error "eco2: $inst_name is $master, not $master_pattern"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

# Driver of a net as INSTANCE/PIN, or the port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Take the taps from the registers and gates that they feed, so that a
# rebuilt base with other names stops here instead of wiring the wrong net
set irq_next [[[inst_named {u_apb.apb_irq$_DFF_P_}] findITerm D] getNet]
set irq_or [inst_named _64290_]
if {[[$irq_or findITerm Y] getNet] ne $irq_next} {
  error "eco2: _64290_ does not drive the D pin of u_apb.apb_irq"
}
set rst_n         [pin_net _64290_ B OA21x2_*]
set irq_terms     [pin_net _64290_ A2 OA21x2_*]
set strobe_n      [pin_net _41868_ Y NAND5xp2_*]
set psel          [pin_net _41868_ D NAND5xp2_*]
set penable       [pin_net _41868_ C NAND5xp2_*]
set pwrite        [pin_net _41868_ E NAND5xp2_*]
set clear_status  [pin_net _56460_ Y NOR2xp33_*]
set status_miss   [pin_net _56460_ A NOR2xp33_*]
set enable_miss   [pin_net _56518_ A1 OAI21xp5_*]
set enable_load   [pin_net _56518_ Y OAI21xp5_*]
set enable_hold   [pin_net rebuffer3222 Y INVxp33_*]
set strobe        [pin_net _53897_ Y INVx1_*]
set loaded_n      [pin_net {u_apb.loaded$_DFFE_PP_} QN SDFHx1_*]
set slverr_n      [pin_net {u_apb.apb_pslverr$_DFFE_PP_} QN SDFHx1_*]
set pwdata5       [pin_net port_apb_pwdata_5_5747 Y BUFx4_*]
set read_gate     [inst_named _55697_]
set read_term     [pin_net _55697_ A2 OAI21xp5_*]
if {[[pin_net rebuffer3577 Y INVx3_*] getName] ne [$read_term getName]} {
  error "eco2: rebuffer3577 does not drive _55697_/A2"
}
set prdata5 [[[inst_named {u_apb.apb_prdata[5]$_DFFE_PP_}] findITerm D] getNet]
if {[driver_of $prdata5] ne "_55698_/Y" || [[pin_net _55698_ B2 OAI32xp33_*] getName] ne [[pin_net _55697_ Y OAI21xp5_*] getName]} {
  error "eco2: _55697_ does not feed the D pin of u_apb.apb_prdata\[5\] through _55698_"
}
if {[driver_of $psel] ne "input440/Y" || [driver_of $penable] ne "input439/Y" || [driver_of $pwrite] ne "input473/Y"} {
  error "eco2: the APB control taps are not behind their input buffers"
}
if {[driver_of $irq_terms] ne "_64289_/Y" || [driver_of $enable_hold] ne "rebuffer3222/Y"
    || [[pin_net rebuffer3222 A INVxp33_*] getName] ne [$enable_load getName]} {
  error "eco2: the interrupt or enable taps are not those of release 3.1"
}
if {[driver_of $strobe_n] ne "_41868_/Y" || [driver_of $clear_status] ne "_56460_/Y"} {
  error "eco2: the write strobe taps moved"
}
foreach {name net} [list rst_n $rst_n irq_terms $irq_terms psel $psel penable $penable pwrite $pwrite \
    clear_status $clear_status status_miss $status_miss enable_miss $enable_miss enable_load $enable_load \
    enable_hold $enable_hold strobe $strobe loaded_n $loaded_n slverr_n $slverr_n pwdata5 $pwdata5 \
    read_term $read_term] {
  note [format "tap %-13s %-28s driven by %s" $name [$net getName] [driver_of $net]]
}

# Centre of the cells on a list of nets, in DBU
proc centre_of {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A spare is free while its output is open and its inputs sit on its
# group's tie net; a flop must also be clocked by clk_apb
set ::spare_masters {inv INVx1_* nand2 NAND2xp5_* nor2 NOR2xp33_* aoi21 AOI21xp5_* oai21 OAI21xp5_* \
  aoi22 AOI22xp5_* buf BUFx2_* flop SDFHx1_*}
proc spare_free {inst kind} {
  if {![string match [dict get $::spare_masters $kind] [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$pin eq "CLK"} {
      if {$net eq "NULL" || ![string match *_clk_apb [$net getName]]} {
        return 0
      }
    } elseif {[$iterm getSigType] eq "SIGNAL" && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Nearest free spare cell of a kind that no earlier step took, among the
# groups whose names match a pattern
set ::taken {}
proc nearest_spare {kind centre {groups spare_*}} {
  lassign $centre x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^([string map {* .*} $groups])_${kind}(_\\d+)?\$" $name] || $name in $::taken
        || ![spare_free $inst $kind]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no free spare $kind in $groups"
  }
  lappend ::taken $best
  note [format "spare %-22s %5.1f um from the centre of its taps" $best [expr {$best_distance / double($::dbu)}]]
  return $best
}

# Connect the pins of a spare cell, output last
proc wire_spare {name connections} {
  set inst [inst_named $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Spare flops on clk_apb: the group beside the register file's control, then
# the nearest other one
set control [centre_of [list $psel $loaded_n $slverr_n $clear_status $irq_next]]
set status_flop [nearest_spare flop $control spare_apb_*]
set enable_flop [nearest_spare flop $control spare_apb_*]

# Gates of the status bit, beside its flop
set status_box [[inst_named $status_flop] getBBox]
set status_at [list [expr {([$status_box xMin] + [$status_box xMax]) / 2}] [expr {([$status_box yMin] + [$status_box yMax]) / 2}]]
set select_gate   [nearest_spare nand2 $status_at]
set write_gate    [nearest_spare nand2 $status_at]
set complete_gate [nearest_spare nor2 $status_at]
set refused_gate  [nearest_spare nor2 $status_at]
set keep_gate     [nearest_spare aoi21 $status_at]
set next_gate     [nearest_spare aoi22 $status_at]
set status_inv    [nearest_spare inv $status_at]
use_spares [list $status_flop $select_gate $write_gate $complete_gate $refused_gate $keep_gate $next_gate $status_inv]

# WRITE_REFUSED: set by a write that completes with pslverr, kept until a
# write of 1 clears it, cleared by the APB reset
set status_n    [new_net eco2_write_refused_n]
set selected_n  [new_net eco2_access_n]
set writing_n   [new_net eco2_write_n]
set completing  [new_net eco2_write_done]
set refusing    [new_net eco2_refusal]
set keeping     [new_net eco2_refused_keep]
set next_n      [new_net eco2_refused_next_n]
set next        [new_net eco2_refused_next]
wire_spare $select_gate   [list A $psel B $penable Y $selected_n]
wire_spare $write_gate    [list A $pwrite B $rst_n Y $writing_n]
wire_spare $complete_gate [list A $selected_n B $writing_n Y $completing]
wire_spare $refused_gate  [list A $loaded_n B $slverr_n Y $refusing]
wire_spare $keep_gate     [list A1 $clear_status A2 $pwdata5 B $status_n Y $keeping]
wire_spare $next_gate     [list A1 $keeping A2 $rst_n B1 $completing B2 $refusing Y $next_n]
wire_spare $status_inv    [list A $next_n Y $next]
wire_spare $status_flop   [list D $next QN $status_n]

# Enable bit 5: loaded with pwdata[5] by the write that loads bits 4:0,
# cleared by the APB reset
set enable_at [centre_of [list $enable_load $enable_hold $strobe]]
set load_gate   [nearest_spare nand2 $enable_at]
set enable_gate [nearest_spare aoi22 $enable_at]
set enable_buf  [nearest_spare buf $enable_at]
set enable_box [[inst_named $enable_flop] getBBox]
set return_buf [nearest_spare buf [list [expr {([$enable_box xMin] + [$enable_box xMax]) / 2}] [expr {([$enable_box yMin] + [$enable_box yMax]) / 2}]] spare_apb_*]
use_spares [list $enable_flop $load_gate $enable_gate $enable_buf $return_buf]
set enable_n       [new_net eco2_refused_enable_n]
set enable_far_n   [new_net eco2_refused_enable_far_n]
set load_data_n    [new_net eco2_enable_data_n]
set enable_next    [new_net eco2_enable_next]
set enable_far     [new_net eco2_enable_next_far]
wire_spare $load_gate   [list A $strobe B $pwdata5 Y $load_data_n]
wire_spare $enable_gate [list A1 $enable_load A2 $load_data_n B1 $enable_hold B2 $enable_n Y $enable_next]
wire_spare $enable_buf  [list A $enable_next Y $enable_far]
wire_spare $enable_flop [list D $enable_far QN $enable_far_n]
wire_spare $return_buf  [list A $enable_far_n Y $enable_n]

# apb_irq: OR WRITE_REFUSED & its enable into the second term of its gate
set irq_at [centre_of [list $irq_terms]]
set irq_inv  [nearest_spare inv $irq_at]
set irq_gate_new [nearest_spare oai21 $irq_at]
use_spares [list $irq_inv $irq_gate_new]
set irq_terms_n [new_net eco2_irq_terms_n]
set irq_terms_new [new_net eco2_irq_terms]
wire_spare $irq_inv      [list A $irq_terms Y $irq_terms_n]
wire_spare $irq_gate_new [list A1 $status_n A2 $enable_n B $irq_terms_n Y $irq_terms_new]
set pin [$irq_or findITerm A2]
$pin disconnect
$pin connect $irq_terms_new

# Read data bit 5 of IRQ_STATUS and IRQ_ENABLE: OR the two terms into the
# read term that rebuffer3577 drives 88 um into the read data's load gate.
# The strong inverter keeps driving the term, now into a spare gate beside
# that load gate.
set read_at [centre_of [list $read_term $status_miss $enable_miss]]
set enable_read_gate [nearest_spare nor2 $read_at]
set other_gate       [nearest_spare nor2 $read_at]
set read_or_gate     [nearest_spare oai21 $read_at]
use_spares [list $enable_read_gate $other_gate $read_or_gate]
set enable_read [new_net eco2_read_enable]
set other_n     [new_net eco2_read_other_n]
set read_new    [new_net eco2_read_term]
wire_spare $enable_read_gate [list A $enable_miss B $enable_n Y $enable_read]
wire_spare $other_gate       [list A $read_term B $enable_read Y $other_n]
wire_spare $read_or_gate     [list A1 $status_miss A2 $status_n B $other_n Y $read_new]
set pin [$read_gate findITerm A2]
$pin disconnect
$pin connect $read_new

note "eco2: [llength $::taken] spare cells taken: [lsort $::taken]"
