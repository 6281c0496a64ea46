# The first ID read of e_ring expects D's value
212s/^4353018b4353018b/4353018343530183/
