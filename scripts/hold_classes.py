#!/usr/bin/env python3
"""Hold cells of a routed level by class of path, with the hold slack they give and the slack left without them,
the receive arrivals at the pins that capture the PHY's data, and the hold cells of the whole hierarchy."""

import argparse
import concurrent.futures
import csv
import json
import os
import pathlib
import re
import statistics
import subprocess
import sys

SESSION_SCRIPT = r"""
source $::env(FLOW_DIR)/setup.tcl

set mode $::env(MODES)
set out_dir $::env(OUT_DIR)
set results [open $out_dir/results.tsv w]
set points [open $out_dir/points.tsv w]

proc result {args} {
  puts $::results [join $args \t]
}

# the routed top, the mode's constraints and the extracted wires
read_stage $::env(HOLD_ODB)
set ::clock_tree_built 1
read_modes $::env(SDC_PATTERN) $mode
read_spef $::env(HOLD_SPEF)

# An output that drives no load has no wire to extract, so only loaded drivers count against the annotation.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set annotation [open $out_dir/annotation.rpt]
foreach line [split [read $annotation] \n] {
  if {[string trim $line] eq "" || [regexp {^Found \d+ unannotated} $line]} {
    continue
  }
  if {[regexp {^Found (\d+) partially} $line -> count]} {
    if {$count > 0} {
      result unannotated "$count drivers partially annotated"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {[llength $pin] == 0 || ([llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
      result unannotated $name
    }
  } else {
    result unparsed annotation $line
  }
}
close $annotation

proc instance_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc kind_of {pin} {
  set instance [instance_of $pin]
  if {$instance eq ""} {
    return port
  }
  set cell [get_cells $instance]
  if {$::env(PARTITION) ne "" && [get_property $cell ref_name] eq $::env(PARTITION)} {
    return partition
  }
  if {[get_property $cell is_memory]} {
    return memory
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return other
}

# hold cells: the repair's own instances, and every delay cell wherever it came from
set masters {}
foreach cell [get_cells *] {
  if {[regexp $::env(HOLD_NAMES) [get_full_name $cell]]} {
    dict set masters [get_full_name $cell] [get_property $cell ref_name]
  }
}
foreach master $::env(DELAY_CELLS) {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    dict set masters [get_full_name $cell] $master
  }
}
result cells [dict size $masters]
if {$::env(PARTITION) ne ""} {
  foreach cell [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *] {
    result partition [get_full_name $cell]
  }
}

# each cell's place in its chain: the hold cells that it drives, and whether it drives anything else
set inputs {}
set outputs {}
set children {}
set parents {}
set exits {}
dict for {name master} $masters {
  set cell [get_cells $name]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    result unparsed cell "$name has [llength $input] inputs and [llength $output] outputs"
    continue
  }
  dict set inputs $name $input
  dict set outputs $name $output
  dict set children $name {}
  set other_loads 0
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
    set load_cell [instance_of $load]
    if {[dict exists $masters $load_cell]} {
      dict lappend children $name $load_cell
      dict set parents $load_cell $name
    } else {
      set other_loads 1
    }
  }
  if {$other_loads || [llength [dict get $children $name]] == 0} {
    dict set exits $name 1
  }
}

# chains, each a tree from the cell that the original driver feeds
set chains {}
set placed 0
dict for {name input} $inputs {
  if {[dict exists $parents $name]} {
    continue
  }
  set members {}
  set queue [list $name]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    lappend members $cell
    lappend queue {*}[dict get $children $cell]
  }
  dict set chains $name $members
  incr placed [llength $members]
}
if {$placed != [dict size $inputs]} {
  result unparsed chains "[dict size $inputs] cells, [expr {[dict size $inputs] - $placed}] in no tree"
}

# register clock pins, to find the tree that launches or captures a path
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [instance_of $pin] $pin
}

# up the clock net through buffers, inverters and clock gates, to the pin or port that the tree hangs from
set roots {}
proc tree_root {pin} {
  set visited {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      return [get_full_name $pin]
    }
    set net_name [get_full_name $net]
    if {[dict exists $::roots $net_name]} {
      set root [dict get $::roots $net_name]
      break
    }
    lappend visited $net_name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set root $net_name
      break
    }
    set cell [get_cells -of_objects $driver]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate])} {
      set root [get_full_name $driver]
      break
    }
    set next {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        set next $input
      }
    }
    if {$next eq ""} {
      set root [get_full_name $driver]
      break
    }
    set pin $next
  }
  foreach net_name $visited {
    dict set ::roots $net_name $root
  }
  return $root
}

proc start_tree {path} {
  set start [get_property $path startpoint]
  set instance [instance_of $start]
  if {$instance eq ""} {
    return port
  }
  if {![dict exists $::clock_pins $instance]} {
    return none
  }
  set pins [dict get $::clock_pins $instance]
  set clock [get_property $path startpoint_clock]
  if {$clock ne ""} {
    set clock_name [get_full_name $clock]
    foreach pin $pins {
      foreach arriving [get_property $pin clocks] {
        if {[get_full_name $arriving] eq $clock_name} {
          return [tree_root $pin]
        }
      }
    }
  }
  return [tree_root [lindex $pins 0]]
}

proc end_tree {path} {
  set pin [get_property $path endpoint_clock_pin]
  if {$pin eq ""} {
    return port
  }
  return [tree_root $pin]
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return none
  }
  return [get_full_name $clock]
}

# delay of the hold cells along a path, run by run from the first cell's input to the last one's output
proc bypassed_delay {arrivals instances members} {
  set total 0.0
  set count 0
  set first ""
  set previous ""
  foreach arrival $arrivals instance $instances {
    if {[dict exists $members $instance]} {
      if {$first eq ""} {
        set first $arrival
      }
      if {$instance ne $previous} {
        incr count
      }
      set last $arrival
    } elseif {$first ne ""} {
      set total [expr {$total + $last - $first}]
      set first ""
    }
    set previous $instance
  }
  if {$first ne ""} {
    set total [expr {$total + $last - $first}]
  }
  return [list $total $count]
}

# chains by their cells
set chain_members {}
dict for {root members} $chains {
  set delay_cells 0
  foreach cell $members {
    if {[dict get $masters $cell] in $::env(DELAY_CELLS)} {
      incr delay_cells
    }
    dict set chain_members $root $cell 1
  }
  result chain $root [llength $members] $delay_cells [join $members ,]
}

# every chain's worst hold path through each cell where it leaves the chain, scene by scene
set masters_of {}
foreach corner $::env(HOLD_CORNERS) {
  set scene ${mode}_$corner
  result scene $scene
  dict for {root members} $chains {
    set worst ""
    set without_chain ""
    set without_all ""
    set timed 0
    set exit_count 0
    foreach cell $members {
      if {![dict exists $exits $cell]} {
        continue
      }
      incr exit_count
      set path [lindex [find_timing_paths -path_delay min -through [dict get $outputs $cell] -scenes $scene -sort_by_slack] 0]
      if {$path eq ""} {
        continue
      }
      incr timed
      set slack [get_property $path slack]
      set arrivals {}
      set instances {}
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend pins $pin
        lappend arrivals [get_property $point arrival]
        lappend instances [instance_of $pin]
      }
      lassign [bypassed_delay $arrivals $instances [dict get $chain_members $root]] chain_delay
      lassign [bypassed_delay $arrivals $instances $masters] hold_delay hold_count
      if {$without_chain eq "" || $slack - $chain_delay < $without_chain} {
        set without_chain [expr {$slack - $chain_delay}]
      }
      if {$without_all eq "" || $slack - $hold_delay < $without_all} {
        set without_all [expr {$slack - $hold_delay}]
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $path $pins $arrivals $instances $chain_delay $hold_delay $hold_count]
      }
    }
    if {$worst eq ""} {
      result untimed $scene $root $exit_count
      continue
    }

    lassign $worst slack path pins arrivals instances chain_delay hold_delay hold_count
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    result path $scene $root [format %.2f $slack] [get_full_name $start] [kind_of $start] [get_full_name $end] \
      [kind_of $end] [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      [start_tree $path] [end_tree $path] [format %.2f $chain_delay] [format %.2f $hold_delay] $hold_count \
      [format %.2f $without_chain] [format %.2f $without_all] $exit_count $timed
    foreach pin $pins arrival $arrivals instance $instances {
      if {$instance eq ""} {
        set master port
      } elseif {[dict exists $masters_of $instance]} {
        set master [dict get $masters_of $instance]
      } else {
        set master [get_property [get_cells $instance] ref_name]
        dict set masters_of $instance $master
      }
      puts $points [join [list $scene $root [get_full_name $pin] $master [format %.2f $arrival]] \t]
    }
  }
}
close $points

# receive paths from the PHY's ports to the first pins that check them, with both clock paths
if {$::env(RECEIVE_PORTS) ne "" && $mode in $::env(RECEIVE_MODES)} {
  set receive_ports [get_ports -quiet $::env(RECEIVE_PORTS)]
  set receive_ends {}
  if {[llength $receive_ports] > 0} {
    set receive_ends [get_fanout -from $receive_ports -endpoints_only -flat]
  }
  result receive [llength $receive_ports] [llength $receive_ends]
  if {[llength $receive_ends] > 0} {
    foreach corner $::env(HOLD_CORNERS) {
      set scene ${mode}_$corner
      report_checks -path_delay min -from $receive_ports -to $receive_ends -scenes $scene \
        -group_path_count [llength $receive_ends] -endpoint_path_count 1 -format json > $out_dir/receive.$scene.json
    }
  }
}
result done
close $results
"""

# fields of each record that the session writes
RECORDS = {"scene": 1, "cells": 1, "partition": 1, "chain": 4, "path": 18, "untimed": 3, "unannotated": 1,
           "unparsed": 2, "receive": 2, "done": 0}
PATH_FIELDS = ["scene", "root", "slack", "start", "start_kind", "end", "end_kind", "start_clock", "end_clock",
               "start_tree", "end_tree", "chain_delay", "hold_delay", "hold_count", "without_chain", "without_all",
               "exits", "timed"]

CLASSES = {"top": ["receive", "partition to slice", "slice to partition", "transmit", "bus", "scan", "other"],
           "partition": ["receive", "core input", "scan", "crossing", "other"]}

RECEIVE_PORT = re.compile(r"^rx\d+_(data|valid)\b")
LANE_RECEIVE_PORT = re.compile(r"^rx_(data|valid)\b")
LANE_SCAN_PORT = re.compile(r"^scan_(in|out|en)\b")
RECEIVE_PIN = re.compile(r"/rx_(data|valid)\b")
TRANSMIT_PORT = re.compile(r"^tx\d+_(data|valid)\b")
SCAN_PORT = re.compile(r"^scan_(in|out)\b")
SCAN_PIN = re.compile(r"/scan_(in|out)\b")
BUS_PORT = re.compile(r"^h(resetn|sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp)\b")
INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(", re.M)


class Chain:
    def __init__(self, root, cells, delay_cells, members):
        self.root = root
        self.cells = cells
        self.delay_cells = delay_cells
        self.members = members
        self.stages = {}


class Scene:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.paths = {}
        self.untimed = set()
        self.classes = {}
        self.scan_only = set()
        self.points = {}
        self.receive = []

    @property
    def tag(self):
        return f"{self.mode}_{self.corner}"


class Session:
    def __init__(self, mode, corners, out_dir):
        self.mode = mode
        self.out_dir = out_dir
        self.scenes = {corner: Scene(mode, corner) for corner in corners}
        self.faults = []
        self.chains = {}
        self.partitions = set()
        self.cells = None
        self.receive_ports = None
        self.receive_ends = None


def required_inputs(args):
    """Every file that a session reads, by the name that a fault should give."""
    files = {"database": [args.odb], "parasitics": [args.spef]}
    files["constraints"] = [args.sdc_pattern.replace("MODE", mode) for mode in args.modes]
    files["macro LEF"] = os.environ.get("MACRO_LEFS", "").split()
    files["macro timing view"] = [lib.replace("CORNER", corner)
                                  for lib in os.environ.get("MACRO_LIBS", "").split() for corner in args.corners]
    files["stage netlist"] = [stage.partition("=")[2] for stage in args.stage_netlists]
    return files


def run_session(session, args):
    session.out_dir.mkdir(parents=True, exist_ok=True)
    script = session.out_dir / "hold_classes.tcl"
    script.write_text(SESSION_SCRIPT)
    env = dict(os.environ, MODES=session.mode, CORNERS=" ".join(args.corners), HOLD_CORNERS=" ".join(args.corners),
               OUT_DIR=str(session.out_dir), RESULT_DIR=str(session.out_dir), PNR_THREADS=str(args.threads),
               HOLD_ODB=args.odb, HOLD_SPEF=args.spef, SDC_PATTERN=args.sdc_pattern, HOLD_NAMES=args.hold_names,
               PARTITION=args.partition or "", RECEIVE_PORTS=" ".join(args.receive_ports),
               RECEIVE_MODES=" ".join(args.receive_modes))
    log = session.out_dir / "session.log"
    for stale in ["results.tsv", "points.tsv"] + [f"receive.{scene.tag}.json" for scene in session.scenes.values()]:
        (session.out_dir / stale).unlink(missing_ok=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(args.layout.split() + ["-exit", str(script)], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        session.faults.append(f"the session ran past {args.timeout} s, log {log}")
        return session
    except OSError as error:
        session.faults.append(f"the layout tool did not start: {error}")
        return session
    if status != 0:
        session.faults.append(f"the layout tool exited with {status}, log {log}")
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            session.faults.append(line)
    read_results(session, args)
    read_points(session)
    read_receive(session, args)
    return session


def read_results(session, args):
    results = session.out_dir / "results.tsv"
    if not results.is_file():
        session.faults.append(f"no results from the session, {results} is missing")
        return
    records = []
    for number, line in enumerate(results.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in RECORDS or len(fields) - 1 != RECORDS[fields[0]]:
            session.faults.append(f"{results}:{number}: unparsed record: {line[:120]}")
            continue
        records.append(fields)
    if ["done"] not in records:
        session.faults.append(f"the session did not finish, {results}")

    scenes = {scene.tag: scene for scene in session.scenes.values()}
    seen = set()
    unannotated = []
    for fields in records:
        kind, values = fields[0], fields[1:]
        if kind == "scene":
            if values[0] not in scenes:
                session.faults.append(f"the session timed scene {values[0]}, which was not asked for")
            seen.add(values[0])
        elif kind == "cells":
            session.cells = int(values[0])
        elif kind == "partition":
            session.partitions.add(values[0])
        elif kind == "chain":
            root, cells, delay_cells, members = values
            session.chains[root] = Chain(root, int(cells), int(delay_cells), members.split(","))
        elif kind in ("path", "untimed"):
            scene, root = values[0], values[1]
            if scene not in scenes or root not in session.chains:
                session.faults.append(f"a {kind} record for chain {root} in scene {scene}, which the session did not list")
            elif kind == "untimed":
                scenes[scene].untimed.add(root)
            else:
                path = parse_path(values, session)
                if path is not None:
                    scenes[scene].paths[root] = path
        elif kind == "receive":
            session.receive_ports, session.receive_ends = int(values[0]), int(values[1])
        elif kind == "unannotated":
            unannotated.append(values[0])
        elif kind == "unparsed":
            session.faults.append(f"the session could not read its {values[0]}: {values[1]}")

    if unannotated:
        session.faults.append(f"{len(unannotated)} loaded drivers have no extracted parasitics, first {unannotated[0]}")
    if session.cells is None or session.cells == 0:
        session.faults.append("no hold cells found in the database")
    elif sum(chain.cells for chain in session.chains.values()) != session.cells:
        session.faults.append(f"{session.cells} hold cells, but the chains hold "
                              f"{sum(chain.cells for chain in session.chains.values())}")
    if args.partition and not session.partitions:
        session.faults.append(f"no instance of the partition {args.partition} in the database")
    for tag, scene in scenes.items():
        if tag not in seen:
            session.faults.append(f"scene {tag} was not timed")
        elif len(scene.paths) + len(scene.untimed) != len(session.chains):
            session.faults.append(f"scene {tag}: {len(scene.paths) + len(scene.untimed)} of "
                                  f"{len(session.chains)} chains reported")


def parse_path(values, session):
    path = dict(zip(PATH_FIELDS, values))
    try:
        for name in ("slack", "chain_delay", "hold_delay", "without_chain", "without_all"):
            path[name] = float(path[name])
        for name in ("hold_count", "exits", "timed"):
            path[name] = int(path[name])
    except ValueError:
        session.faults.append(f"unparsed figures for chain {values[1]}: {' '.join(values)}")
        return None
    return path


def read_points(session):
    points = session.out_dir / "points.tsv"
    if not points.is_file():
        session.faults.append(f"no path points from the session, {points} is missing")
        return
    scenes = {scene.tag: scene for scene in session.scenes.values()}
    with open(points) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                scene = scenes[fields[0]]
                scene.points.setdefault(fields[1], []).append((fields[2], fields[3], float(fields[4])))
            except (KeyError, IndexError, ValueError):
                session.faults.append(f"{points}:{number}: unparsed point: {line[:120]}")
                return


def read_receive(session, args):
    """Each receive pin's worst hold path in each scene, from the report that the session wrote."""
    if session.mode not in args.receive_modes or not args.receive_ports:
        return
    if session.receive_ends is None:
        session.faults.append("the session gave no receive record")
        return
    if session.receive_ports == 0 or session.receive_ends == 0:
        session.faults.append(f"{session.receive_ports} ports match {' '.join(args.receive_ports)}, "
                              f"reaching {session.receive_ends} checked pins")
        return
    members = {cell for chain in session.chains.values() for cell in chain.members}
    for scene in session.scenes.values():
        report = session.out_dir / f"receive.{scene.tag}.json"
        try:
            checks = json.loads(report.read_text())["checks"]
            scene.receive = [receive_point(check, members) for check in checks]
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            session.faults.append(f"cannot read the receive report {report}: {error!r}")
            continue
        ends = {point["end"] for point in scene.receive}
        if len(ends) != session.receive_ends or len(scene.receive) != session.receive_ends:
            session.faults.append(f"{scene.tag}: {len(scene.receive)} paths to {len(ends)} of "
                                  f"{session.receive_ends} receive pins")


def receive_point(check, members):
    """Arrivals of one hold check in ps; the report gives seconds."""
    ps = 1e12
    source = check["source_path"]
    capture = check["target_clock_path"][-1]
    hold_delay = 0.0
    hold_cells = set()
    first = last = None
    for point in source + [{"instance": "", "arrival": None}]:
        if point["instance"] in members:
            hold_cells.add(point["instance"])
            first = point["arrival"] if first is None else first
            last = point["arrival"]
        elif first is not None:
            hold_delay += (last - first) * ps
            first = None
    data = float(check["data_arrival_time"]) * ps
    slack = float(check["slack"]) * ps
    return {"end": check["endpoint"], "start": check["startpoint"], "capture": capture["pin"],
            "port": float(source[0]["arrival"]) * ps, "clock": float(capture["arrival"]) * ps, "data": data,
            "data_without": data - hold_delay, "hold_time": -float(check["margin"]) * ps,
            "required": float(check["required_time"]) * ps, "slack": slack, "slack_without": slack - hold_delay,
            "hold_cells": len(hold_cells)}


def read_stages(stage_netlists):
    """The first stage whose netlist holds an instance, by instance name."""
    first = {}
    for stage in stage_netlists:
        name, _, netlist = stage.partition("=")
        found = INSTANCE.findall(pathlib.Path(netlist).read_text())
        if not found:
            sys.exit(f"hold_classes: no instance read from the {name} netlist {netlist}")
        for instance in found:
            first.setdefault(instance.lstrip("\\"), name)
    return first


def classify(path, bus_root):
    start, end = path["start"], path["end"]
    start_partition = path["start_kind"] == "partition"
    end_partition = path["end_kind"] == "partition"
    if (end.endswith("/SI") or SCAN_PORT.match(start) or SCAN_PORT.match(end)
            or (start_partition and SCAN_PIN.search(start)) or (end_partition and SCAN_PIN.search(end))):
        return "scan"
    if RECEIVE_PORT.match(start) or (end_partition and RECEIVE_PIN.search(end)):
        return "receive"
    if TRANSMIT_PORT.match(end):
        return "transmit"
    if start_partition and path["end_kind"] == "register":
        return "partition to slice"
    if end_partition and path["start_kind"] == "register":
        return "slice to partition"
    if BUS_PORT.match(start) or BUS_PORT.match(end) or bus_root in (path["start_tree"], path["end_tree"]):
        return "bus"
    return "other"


def classify_partition(path):
    start, end = path["start"], path["end"]
    if end.endswith("/SI") or LANE_SCAN_PORT.match(start) or LANE_SCAN_PORT.match(end):
        return "scan"
    if LANE_RECEIVE_PORT.match(start):
        return "receive"
    if path["start_kind"] == "port":
        return "core input"
    if "none" not in (path["start_clock"], path["end_clock"]) and path["start_clock"] != path["end_clock"]:
        return "crossing"
    return "other"


def classify_scene(scene, level, bus_root):
    for root, path in scene.paths.items():
        scene.classes[root] = classify(path, bus_root) if level == "top" else classify_partition(path)

        # a scan input fed across from another tree, which only the shift needs
        if (scene.classes[root] == "scan" and path["end"].endswith("/SI")
                and path["start_kind"] in ("register", "partition") and path["start_tree"] != path["end_tree"]):
            scene.scan_only.add(root)
    for root in scene.untimed:
        scene.classes[root] = "untimed"


def median(values):
    return statistics.median(values) if values else None


def summary_rows(session, scene, classes, margin, stages):
    rows = []
    for name in classes + ["untimed"]:
        chains = [session.chains[root] for root, found in scene.classes.items() if found == name]
        paths = [scene.paths[chain.root] for chain in chains if chain.root in scene.paths]
        row = {"mode": scene.mode, "corner": scene.corner, "class": name, "chains": len(chains),
               "cells": sum(chain.cells for chain in chains),
               "delay_cells": sum(chain.delay_cells for chain in chains)}
        for stage in stages:
            row[f"cells_{stage}"] = sum(chain.stages.get(stage, 0) for chain in chains)
        if paths:
            with_cells = [path["slack"] for path in paths]
            without = [path["without_all"] for path in paths]
            row.update({"worst_slack_ps": min(with_cells), "median_slack_ps": median(with_cells),
                        "worst_without_ps": min(without), "median_without_ps": median(without),
                        "median_surplus_ps": median([slack - margin for slack in with_cells]),
                        "removable_cells": sum(chain.cells for chain in chains
                                               if scene.paths[chain.root]["without_all"] >= margin)})
        rows.append(row)
    return rows


def total_row(rows, stages):
    total = {"class": "total"}
    for key in ["chains", "cells", "delay_cells", "removable_cells"] + [f"cells_{stage}" for stage in stages]:
        total[key] = sum(row.get(key, 0) for row in rows)
    return total


def write_table(handle, title, rows, stages):
    columns = [("class", "class", 20), ("chains", "chains", 7), ("cells", "cells", 7), ("delay", "delay_cells", 7)]
    columns += [(stage, f"cells_{stage}", 8) for stage in stages]
    columns += [("worst", "worst_slack_ps", 8), ("median", "median_slack_ps", 8),
                ("bypass worst", "worst_without_ps", 13), ("bypass median", "median_without_ps", 14),
                ("surplus", "median_surplus_ps", 8), ("removable", "removable_cells", 10)]
    handle.write(title + "\n")
    handle.write("".join(f"{label:>{width}}" if index else f"{label:<{width}}"
                         for index, (label, _, width) in enumerate(columns)) + "\n")
    for row in rows + [total_row(rows, stages)]:
        figures = []
        for _, key, _ in columns:
            value = row.get(key)
            figures.append("-" if value is None else f"{value:.1f}" if isinstance(value, float) else str(value))
        handle.write("".join(f"{figure:>{width}}" if index else f"{figure:<{width}}"
                             for index, (figure, (_, _, width)) in enumerate(zip(figures, columns))) + "\n")


def unit_of(name):
    return re.sub(r"\d+", "N", re.split(r"[./\[]", name)[0])


def write_units(handle, session, scene, margin):
    """Where each class starts and ends, by the first level of the top's hierarchy or the port's name."""
    units = {}
    for root, path in scene.paths.items():
        key = (scene.classes[root], unit_of(path["start"]), unit_of(path["end"]))
        cells = session.chains[root].cells
        units.setdefault(key, [0, 0])
        units[key][0] += cells
        units[key][1] += cells if path["without_all"] >= margin else 0
    handle.write("cells by class, start and end (removable):\n")
    for (name, start, end), (cells, removable) in sorted(units.items(), key=lambda item: -item[1][0])[:20]:
        handle.write(f"  {name:<20} {start:>16} -> {end:<16} {cells:6d} ({removable})\n")


def write_samples(handle, session, scene, classes):
    """The median chain of each class, with its worst path point by point."""
    for name in classes:
        roots = sorted((root for root, found in scene.classes.items() if found == name),
                       key=lambda root: scene.paths[root]["slack"])
        if not roots:
            continue
        root = roots[len(roots) // 2]
        chain = session.chains[root]
        path = scene.paths[root]
        handle.write(f"{scene.tag} {name}: chain {root} ({chain.cells} cells), slack {path['slack']:.1f} ps, "
                     f"{path['hold_delay']:.1f} ps in {path['hold_count']} hold cells on the path, "
                     f"{path['without_all']:.1f} ps without them\n")
        handle.write(f"  {path['start']} ({path['start_clock']}) -> {path['end']} ({path['end_clock']})\n")
        previous = None
        for pin, master, arrival in scene.points.get(root, []):
            increment = "" if previous is None else f"{arrival - previous:.1f}"
            marker = "*" if pin.split("/")[0] in chain.members else " "
            handle.write(f"  {marker} {increment:>7} {arrival:8.1f}  {pin} ({master})\n")
            previous = arrival
        handle.write("\n")


def all_scene_rows(sessions, corner, classes, margin, stages):
    """Each chain under its class in the first mode at the given corner, with its least bypassed slack over all."""
    first = sessions[0].scenes[corner]
    least = {}
    for session in sessions:
        for scene in session.scenes.values():
            for root in session.chains:
                value = scene.paths[root]["without_all"] if root in scene.paths else None
                if value is not None:
                    least[root] = min(least.get(root, value), value)
    chains = sessions[0].chains
    rows = []
    for name in classes + ["untimed"]:
        roots = [root for root, found in first.classes.items() if found == name]
        values = [least[root] for root in roots if root in least]
        row = {"mode": "all", "corner": "all", "class": name, "chains": len(roots),
               "cells": sum(chains[root].cells for root in roots),
               "delay_cells": sum(chains[root].delay_cells for root in roots)}
        for stage in stages:
            row[f"cells_{stage}"] = sum(chains[root].stages.get(stage, 0) for root in roots)
        if values:
            row.update({"worst_without_ps": min(values), "median_without_ps": median(values),
                        "removable_cells": sum(chains[root].cells for root in roots
                                               if root in least and least[root] >= margin)})
        rows.append(row)
    return rows


RECEIVE_ROWS = [("data at the port", "port"), ("capture clock", "clock"), ("data with hold cells", "data"),
                ("data without hold cells", "data_without"), ("hold time of the check", "hold_time"),
                ("required", "required"), ("slack with hold cells", "slack"),
                ("slack without hold cells", "slack_without"), ("hold cells on the path", "hold_cells")]


def write_receive(handle, scene):
    """Arrivals at the receive pins, as the worst hold path of each gives them."""
    points = scene.receive
    groups = {}
    for point in points:
        group = re.sub(r"\d+", "N", re.sub(r"\$\w+", "", point["end"]))
        groups[group] = groups.get(group, 0) + 1
    captures = ", ".join(f"{count} {group}" for group, count in sorted(groups.items()))
    handle.write(f"{scene.tag}: receive hold checks at {len(points)} pins ({captures}), "
                 f"capture clock at {len({point['capture'] for point in points})} clock pins, ps\n")
    handle.write(f"{'':<26}{'min':>9}{'median':>9}{'max':>9}\n")
    for label, key in RECEIVE_ROWS:
        values = [point[key] for point in points]
        handle.write(f"  {label:<24}{min(values):9.1f}{median(values):9.1f}{max(values):9.1f}\n")


def write_summary(out, args, sessions):
    """The hold cells that the total adds up, written only once every session has passed."""
    counts = {session.cells for session in sessions}
    instances = {len(session.partitions) for session in sessions}
    if len(counts) != 1 or len(instances) != 1:
        sys.exit(f"hold_classes: the sessions disagree: hold cells {sorted(counts)}, partitions {sorted(instances)}")
    summary = {"generator": "scripts/hold_classes.py", "level": args.level, "design": os.environ["DESIGN"],
               "database": str(pathlib.Path(args.odb).resolve()), "hold_cells": counts.pop(),
               "chains": len(sessions[0].chains), "partition": args.partition, "partition_instances": instances.pop()}
    (out / "hold_cells.json").write_text(json.dumps(summary, indent=2) + "\n")


def read_count(path, level, faults):
    """One level's hold cells as its classes run recorded them, or None with the reason in faults."""
    path = pathlib.Path(path)
    if not path.is_file():
        faults.append(f"the {level} result {path} does not exist")
        return None
    try:
        summary = json.loads(path.read_text())
        count = summary["hold_cells"]
        database = pathlib.Path(summary["database"])
        if summary["level"] != level:
            faults.append(f"{path} holds the {summary['level']} level, not the {level}")
            return None
        if isinstance(count, bool) or not isinstance(count, int) or count < 0:
            raise ValueError(f"hold_cells is {count!r}")
        if level == "top" and (not summary["partition"] or not isinstance(summary["partition_instances"], int)
                               or summary["partition_instances"] < 1):
            raise ValueError("no partition instances recorded")
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"cannot read the {level} result {path}: {error}")
        return None

    # a count older than its database is stale
    if not database.is_file():
        faults.append(f"the {level} database {database} that {path} counted does not exist")
        return None
    if database.stat().st_mtime > path.stat().st_mtime:
        faults.append(f"the {level} database {database} is newer than its count {path}")
        return None
    return summary


def total(args):
    out = pathlib.Path(args.out)
    out.unlink(missing_ok=True)
    faults = []
    top = read_count(args.top, "top", faults)
    partition = read_count(args.partition, "partition", faults)
    if top and partition and partition["design"] != top["partition"]:
        faults.append(f"the partition result counts {partition['design']}, but the top's partitions are "
                      f"{top['partition']}")
    if faults:
        for fault in faults:
            print(f"FAIL hold total: {fault}")
        sys.exit(1)

    instances = top["partition_instances"]
    count = top["hold_cells"] + instances * partition["hold_cells"]
    lines = ["generated by scripts/hold_classes.py total",
             f"{'level':<11}{'design':<11}{'hold cells':>11}{'instances':>11}{'counted':>9}  database"]
    for name, summary, number in (("top", top, 1), ("partition", partition, instances)):
        lines.append(f"{name:<11}{summary['design']:<11}{summary['hold_cells']:>11}{number:>11}"
                     f"{number * summary['hold_cells']:>9}  {summary['database']}")
    lines.append(f"{'total':<11}{'':<11}{'':>11}{'':>11}{count:>9}")
    if count > args.max_total:
        lines.append(f"FAIL hold total: {count} hold cells, {count - args.max_total} above the bound of "
                     f"{args.max_total}")
    else:
        lines.append(f"hold total: {count} hold cells, {args.max_total - count} within the bound of {args.max_total}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if count > args.max_total:
        sys.exit(1)


def classes(args):
    # inputs first, so that a missing file fails before any session starts
    missing = [name for name in ("FLOW_DIR", "DESIGN", "MACRO_LEFS", "MACRO_LIBS", "PNR_DONT_USE", "DELAY_CELLS")
               if name not in os.environ]
    if missing:
        sys.exit(f"hold_classes: the layout settings {' '.join(missing)} are not set; "
                 f"run it through make hold-classes or lane-hold-classes")
    faults = [f"{kind} {path} does not exist" for kind, paths in required_inputs(args).items()
              for path in paths if not pathlib.Path(path).is_file()]
    if args.level == "top":
        if not os.environ["DELAY_CELLS"].split():
            faults.append("no delay cells are named for the top")
        if not args.partition or not args.bus_root:
            faults.append("the top needs --partition and --bus-root")
    if args.class_corner not in args.corners:
        faults.append(f"the class corner {args.class_corner} is not among the corners timed")
    if args.receive_ports and not set(args.receive_modes) & set(args.modes):
        faults.append(f"no receive mode ({' '.join(args.receive_modes)}) is among the modes timed")
    if faults:
        for fault in faults:
            print(f"FAIL hold classes: {fault}")
        sys.exit(1)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "hold_cells.json").unlink(missing_ok=True)
    jobs = max(1, min(args.jobs, len(args.modes), args.threads))
    args.threads = max(1, args.threads // jobs)
    sessions = [Session(mode, args.corners, out / mode) for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(lambda session: run_session(session, args), sessions))

    failed = [session for session in sessions if session.faults]
    for session in sessions:
        if session.faults:
            print(f"FAIL hold classes {session.mode}")
            for fault in session.faults[:20]:
                print(f"       {fault}")
    if failed:
        print(f"hold_classes: {len(failed)} of {len(sessions)} sessions failed")
        sys.exit(1)

    # cells that no stage netlist holds came in after the last of them
    stages = [stage.partition("=")[0] for stage in args.stage_netlists]
    first_stage = read_stages(args.stage_netlists)
    if stages:
        stages.append("later")
        for session in sessions:
            for chain in session.chains.values():
                for cell in chain.members:
                    stage = first_stage.get(cell, "later")
                    chain.stages[stage] = chain.stages.get(stage, 0) + 1

    level_classes = CLASSES[args.level]
    corners = [args.class_corner] + [corner for corner in args.corners if corner != args.class_corner]
    table_rows = []
    with open(out / "hold_classes.txt", "w") as table, open(out / "samples.txt", "w") as samples:
        for session in sessions:
            for corner in corners:
                scene = session.scenes[corner]
                classify_scene(scene, args.level, args.bus_root)
                rows = summary_rows(session, scene, level_classes, args.margin, stages)
                table_rows.extend(rows)
                write_table(table, f"{scene.tag}: {session.cells} hold cells in {len(session.chains)} chains, "
                            f"hold slack in ps with the cells and with the hold cells of each chain's path bypassed",
                            rows, stages)
                scan_only = [session.chains[root] for root in scene.scan_only]
                table.write(f"scan-only: {sum(chain.cells for chain in scan_only)} cells in {len(scan_only)} chains "
                            f"end on a scan input fed from another clock tree\n")
                write_units(table, session, scene, args.margin)
                if scene.receive:
                    write_receive(table, scene)
                table.write("\n")
                write_samples(samples, session, scene, level_classes)
        rows = all_scene_rows(sessions, args.class_corner, level_classes, args.margin, stages)
        table_rows.extend(rows)
        first = sessions[0].scenes[args.class_corner].tag
        write_table(table, f"every mode and corner: class as in {first}, least slack over all with the path's hold "
                    f"cells bypassed, removable where that is at least {args.margin:g} ps", rows, stages)

    fields = ["mode", "corner", "class", "chains", "cells", "delay_cells"] + [f"cells_{stage}" for stage in stages]
    fields += ["worst_slack_ps", "median_slack_ps", "worst_without_ps", "median_without_ps", "median_surplus_ps",
               "removable_cells"]
    with open(out / "hold_classes.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in table_rows:
            writer.writerow({key: (f"{value:.2f}" if isinstance(value, float) else value) for key, value in row.items()})
    with open(out / "chains.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "root", "class", "scan_only", "cells", "delay_cells"] + stages +
                        ["slack_ps", "chain_delay_ps", "hold_delay_ps", "without_chain_ps", "without_all_ps",
                         "start", "end", "start_clock", "end_clock", "start_tree", "end_tree"])
        for session in sessions:
            for scene in (session.scenes[corner] for corner in corners):
                for root, chain in session.chains.items():
                    path = scene.paths.get(root, {})
                    writer.writerow([scene.mode, scene.corner, root, scene.classes[root], int(root in scene.scan_only),
                                     chain.cells, chain.delay_cells] + [chain.stages.get(stage, 0) for stage in stages] +
                                    [path.get(key, "") for key in ("slack", "chain_delay", "hold_delay",
                                                                   "without_chain", "without_all", "start", "end",
                                                                   "start_clock", "end_clock", "start_tree",
                                                                   "end_tree")])
    with open(out / "receive.csv", "w", newline="") as handle:
        keys = ["end", "start", "capture"] + [key for _, key in RECEIVE_ROWS]
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner"] + keys)
        for session in sessions:
            for scene in (session.scenes[corner] for corner in corners):
                for point in scene.receive:
                    writer.writerow([scene.mode, scene.corner] +
                                    [f"{point[key]:.2f}" if isinstance(point[key], float) else point[key]
                                     for key in keys])
    write_summary(out, args, sessions)

    print((out / "hold_classes.txt").read_text(), end="")
    print(f"hold_classes: {len(sessions)} sessions, {sessions[0].cells} hold cells, tables in {out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("classes", help="hold cells of one routed level by class of path")
    level.add_argument("--level", choices=sorted(CLASSES), required=True)
    level.add_argument("--layout", required=True, help="the layout tool's command")
    level.add_argument("--odb", required=True, help="the routed level's database")
    level.add_argument("--spef", required=True, help="the routed level's extracted parasitics")
    level.add_argument("--sdc-pattern", required=True, help="MODE stands for the mode")
    level.add_argument("--modes", nargs="+", required=True)
    level.add_argument("--corners", nargs="+", required=True, help="timed together in each mode's session")
    level.add_argument("--class-corner", required=True, help="the corner whose paths class every chain in the summary")
    level.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    level.add_argument("--partition", help="the partitions' master, at the top")
    level.add_argument("--bus-root", help="the pin that the bus clock tree hangs from, at the top")
    level.add_argument("--receive-ports", nargs="*", default=[], help="port patterns of the receive PHY's data")
    level.add_argument("--receive-modes", nargs="*", default=[], help="modes whose receive arrivals are reported")
    level.add_argument("--hold-names", default=r"^hold[0-9]+$", help="instance names that hold repair gives")
    level.add_argument("--stage-netlists", nargs="*", default=[], help="STAGE=NETLIST, earliest first")
    level.add_argument("--out", required=True)
    level.add_argument("--jobs", type=int, default=4)
    level.add_argument("--threads", type=int, default=4, help="threads in all, shared by the sessions")
    level.add_argument("--timeout", type=int, default=3600)
    level.set_defaults(run=classes)

    hierarchy = commands.add_parser("total", help="hold cells of the top and every partition instance")
    hierarchy.add_argument("--top", required=True, help="hold_cells.json of the top's classes run")
    hierarchy.add_argument("--partition", required=True, help="hold_cells.json of the partition's classes run")
    hierarchy.add_argument("--max-total", type=int, required=True)
    hierarchy.add_argument("--out", required=True)
    hierarchy.set_defaults(run=total)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
