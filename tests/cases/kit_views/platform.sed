# A copy of a flow configuration and of a sign-off configuration that name the flow's platform
# folder for every cell view, as release 1.1 did. The kit-views check must fail on both.
s|^KIT_CELLS = .*|KIT_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2|
s|\$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell|$FLOW_HOME/platforms/ihp-sg13g2|g
