# Hand-off views of the slice for chip integration
