# Corer-SMX build

.DEFAULT_GOAL := place

include flow/Makefile
