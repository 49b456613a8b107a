# Flow settings that route signals on M8
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
export MAX_ROUTING_LAYER = M8
