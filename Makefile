# dfa_engine: common variables; each area keeps its targets in mk/<area>.mk
SHELL        := /bin/bash
DESIGN       := dfa_engine
BUILD_DIR    := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
YOSYS        ?= yosys
OPENROAD     ?= openroad
KLAYOUT      ?= klayout

include $(sort $(wildcard mk/*.mk))
