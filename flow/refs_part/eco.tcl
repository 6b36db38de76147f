# refs_part ECO stage, not written yet

error "the ECO stage of refs_part is not written yet"
