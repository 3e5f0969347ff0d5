"""Spare map of a spared pmud layout, as the own checks read it."""

import json
import re

GROUP_NAME = re.compile(r"^spare_g\d{3}$")
CELL_NAME = re.compile(r"^(spare_g\d{3})_[a-z]+\d*$")


class SpareMapError(Exception):
    pass


def name_of(entry):
    if isinstance(entry, str):
        return entry
    if isinstance(entry, dict) and isinstance(entry.get("name"), str):
        return entry["name"]
    raise SpareMapError(f"entry not understood: {entry!r}")


class SpareMap:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise SpareMapError(f"spare map {path}: {error}")
        self.path = path
        self.data = data

        planned = self.need("planned", kind=dict)
        self.planned = {key: self.need(key, planned, int) for key in ("groups", "cells", "flops")}
        self.flops = [name_of(entry) for entry in self.need("flops", kind=list)]
        if len(set(self.flops)) != len(self.flops):
            raise SpareMapError(f"spare map {path}: a flop is listed twice")

    def need(self, key, where=None, kind=None):
        where = self.data if where is None else where
        if not isinstance(where, dict) or key not in where:
            raise SpareMapError(f"spare map {self.path} has no '{key}'")
        value = where[key]
        if kind and not isinstance(value, kind):
            raise SpareMapError(f"spare map {self.path}: '{key}' is not of type {kind}")
        return value

    def read_groups(self):
        """Groups, cells, bounds and tie nets, which only the spare map check reads."""
        need = self.need
        self.planned_area = float(need("area_um2", need("planned"), (int, float)))
        self.bound = float(need("bound_um", kind=(int, float)))
        self.tie_nets = need("tie_nets", kind=list)
        self.dedicated = need("dedicated", kind=list)
        self.dedicated_bound = self.data.get("dedicated_bound_um")
        self.worst = self.data.get("worst_distance_um")
        self.groups = []
        for group in need("groups", kind=list):
            name = need("name", group, str)
            if not GROUP_NAME.match(name):
                raise SpareMapError(f"spare map {self.path}: group name {name} is not spare_gNNN")
            cells = []
            for cell in need("cells", group, list):
                cells.append({"name": need("name", cell, str), "master": need("master", cell, str),
                              "x_um": float(need("x_um", cell, (int, float))),
                              "y_um": float(need("y_um", cell, (int, float)))})
            self.groups.append({"name": name, "kind": group.get("kind"), "region": group.get("region"),
                                "cells": cells})

    def group_of(self, cell):
        found = CELL_NAME.match(cell)
        return found.group(1) if found else None


def plain(name):
    """An instance or net name as the netlist and the DEF both give it, without escapes."""
    return name.replace("\\", "").strip()


class UsedSpares:
    """Spare cells that a metal change uses, and where its spare flops join the scan chains."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise SpareMapError(f"used list {path}: {error}")
        self.path = path
        if not isinstance(data, dict) or not isinstance(data.get("used"), list) \
                or not isinstance(data.get("flops"), list):
            raise SpareMapError(f"used list {path} has no 'used' and 'flops' lists")
        self.cells = {}
        for entry in data["used"]:
            if not isinstance(entry, dict) or not all(isinstance(entry.get(key), str)
                                                      for key in ("name", "group", "master")):
                raise SpareMapError(f"used list {path}: entry not understood: {entry!r}")
            pins = entry.get("pins")
            if not isinstance(pins, dict) or not pins or \
                    not all(isinstance(pin, str) and isinstance(net, str) and net for pin, net in pins.items()):
                raise SpareMapError(f"used list {path}: {entry['name']} has no pins as {{pin: net}}")
            name = plain(entry["name"])
            if name in self.cells:
                raise SpareMapError(f"used list {path}: {name} is listed twice")
            self.cells[name] = {"group": entry["group"], "master": entry["master"],
                                "pins": {pin: plain(net) for pin, net in pins.items()}}

        # The flop ahead of a used flop may be given by name (scan_from), by the net into its SI
        # (scan_driver_net), or both.
        self.flops = {}
        for entry in data["flops"]:
            keys = ("name", "clock", "scan_to")
            if not isinstance(entry, dict) or not all(isinstance(entry.get(key), str) for key in keys) or \
                    not all(isinstance(entry.get(key, ""), str) for key in ("scan_from", "scan_driver_net")):
                raise SpareMapError(f"used list {path}: flop entry not understood: {entry!r}")
            name = plain(entry["name"])
            if name in self.flops:
                raise SpareMapError(f"used list {path}: flop {name} is listed twice")
            if name not in self.cells:
                raise SpareMapError(f"used list {path}: flop {name} of the flop list is not in the used list")
            self.flops[name] = {key: plain(entry[key]) for key in ("clock", "scan_to", "scan_from", "scan_driver_net")
                                if key in entry}
