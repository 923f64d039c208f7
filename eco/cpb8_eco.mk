# Revision 2 of the 8-lane grade: the base's settings, and the connection table of its metal-only ECO.
BASE_BLOCK := cpb8
include flow/blocks/cpb8.mk
ECO_TABLE := eco/cpb8.tcl
