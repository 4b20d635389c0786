stand-in for an abstract written from an earlier database
