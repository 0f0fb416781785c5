10cc1d9e9d8d49f66619754156ba7aa533992ff5b45077e07260e97cef0efc03  pnie_chip.def
