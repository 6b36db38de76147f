# refs_part clock tree stage, not written yet

error "the clock tree stage of refs_part is not written yet"
