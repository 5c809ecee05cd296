# back end: the stock flow's stages on laypnr from the clock tree on, with
# a level's own back-end settings (BACKEND_level) on the command line

# $(1) level, $(2) stages
backend_stages = $($(1)_FLOW) $(BACKEND_$(1)) $(2)

# $(1) level, $(2) script, $(3) further settings
# The script runs in the stock flow's set-up of a stage's session.
backend_script = $($(1)_FLOW) $(BACKEND_$(1)) $(3) --eval 'backend-script: ; $$(OPENROAD_CMD) $(abspath $(2))' backend-script
