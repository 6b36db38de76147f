# targets of the top level

ifeq ($(DESIGN),refs_top)

.PHONY: route_picture

# layout picture of the routed top
doc/figures/refs_top_route.png: $(B)/final.def flow/refs_top/route_picture.tcl scripts/png_palette
	@mkdir -p $(@D)
	PICTURE_DEF=$(B)/final.def PICTURE_FILE=$@ $(VIEW_RUN) flow/refs_top/route_picture.tcl > $(B)/route_picture.log 2>&1 || \
	  { tail -20 $(B)/route_picture.log; exit 1; }
	python3 scripts/png_palette $@
	@size=$$(stat -c %s $@); echo "$@: $$size bytes"; test $$size -lt 200000

route_picture: doc/figures/refs_top_route.png

endif
