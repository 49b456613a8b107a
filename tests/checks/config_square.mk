# Flow settings for a square core
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
CORE_ASPECT = 1.0
