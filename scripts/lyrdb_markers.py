"""Markers of a KLayout report database, as boxes in um."""
import re

import klayout.rdb as rdb


def marker_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    return None


def read_markers(report, rules=".*"):
    """(rule, box) of every marker whose rule matches; ValueError on a marker without a shape."""
    found = rdb.ReportDatabase("")
    found.load(str(report))
    markers = []
    for item in found.each_item():
        rule = found.category_by_id(item.category_id()).name()
        if not re.fullmatch(rules, rule):
            continue
        for value in item.each_value():
            box = marker_box(value)
            if box is None:
                raise ValueError(f"{report}: marker of {rule} without a shape")
            markers.append((rule, box))
    return markers
